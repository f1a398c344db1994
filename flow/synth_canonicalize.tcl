# ----------------------------------------------------------------------------
# synth_canonicalize.tcl  Register arrays mapped to flip-flops by entry
# ----------------------------------------------------------------------------
# Sourced by the stock synthesis after it reads the RTL (SYNTH_CANONICALIZE_TCL),
# before any memory pass. The collector's slot_count and slot_upper (16
# entries) and the register file's statistic (8 entries) are written entry by
# entry, one write port each. Left to the synthesis script, the shared-port
# pass merges those ports into wide words, and the flip-flops are named by
# word: slot_count[1][0] then holds entry 8, bit 0, which collides with the
# RTL's slot_count[1][0] (entry 1, bit 0) in sign-off's register match.
# Mapped here, each entry becomes its own register, named array[entry][bit]
# as in the RTL. The FIFO arrays (queue_entry, queue_header, queue_host_line)
# keep the stock treatment; their names already match.
set entry_arrays {
  counter_collect*/slot_count
  counter_collect*/slot_upper
  register_file*/statistic
}
memory_collect {*}$entry_arrays
memory_map {*}$entry_arrays
