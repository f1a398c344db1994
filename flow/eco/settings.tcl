# ----------------------------------------------------------------------------
# settings.tcl  Names and limits of the late change
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# OpenROAD keeps the escape of a bracket in a flattened name
# (banks\[3\].counters.op_apply), so the pattern allows for it.
set eco_banks            16
set eco_bank_pattern     {^banks\\?\[([0-9]+)\\?\]\.counters\.}

# Loads of this kept net move to decrement_allowed
set eco_cut_net          decrement_enable

# The banks' synchronous reset is the true output of this register
set eco_reset_register   core_reset_sync.synchronizer.q

# New gates and flops, as edit.tcl names them, and the delay cells at the
# core chains' boundaries
set eco_new_cells        {eco_bank* *decrement_lfsr* eco_chain*}

# Delay cell between the last flop of one core chain and the first flop that
# moves to it (edit.tcl, Chain balance), and ahead of each bank's first new
# flop
set eco_chain_hold_cell  HB4xp67_ASAP7_75t_R

# Clock buffer of each bank's new flops, on the neighbour's leaf: of the
# two buffers with the smallest input (0.60 fF at FF, BUFx2 and BUFx4; the
# tree's BUFx12 has 1.39 fF), the stronger, in the tree's Vt
set eco_clock_leaf_cell  BUFx4_ASAP7_75t_L

# Buffer of each bank's synchronous reset, on the nearest true copy of the
# reset (edit.tcl, Reset of the banks): it drives the bank's eight reset
# loads beside its anchor, in the tree's Vt
set eco_reset_buffer_cell BUFx3_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Fill is taken out around each bank's anchor until the free area there is
# this many times the area of its new cells.
set eco_free_area_factor 4.0
