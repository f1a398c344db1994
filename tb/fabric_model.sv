// ----------------------------------------------------------------------------
// fabric_model.sv  Media memory and copy channels of the fabric
// ----------------------------------------------------------------------------
package fabric_model_pkg;

  import reference_model_pkg::*;

  class fabric_model;

    // Sparse media, holding only lines that were written
    line_t      memory [media_t];

    // Copy read responses not yet taken
    bit [5:0]   response_tag [$];
    line_t      response_data [$];
    longint     response_due [$];
    bit         tag_outstanding [64];

    // Credits as the fabric counts them, and pulses still to come
    int         read_credits;
    int         write_credits;
    longint     read_credit_due [$];
    longint     write_credit_due [$];

    // Delays in cycles, set by the run
    int         credit_delay_low;
    int         credit_delay_high;
    int         credit_long_percent;
    int         credit_long_high;
    int         response_delay_low;
    int         response_delay_high;
    longint     credit_hold_until;

    // Write credits alone can be made slow and spaced apart
    int         write_credit_delay;
    int         write_credit_spacing;

    // Operation counts
    longint     reads_issued;
    longint     writes_issued;

    function new();
      credit_delay_low = 1;
      credit_delay_high = 2;
      credit_long_percent = 0;
      credit_long_high = 1;
      response_delay_low = 2;
      response_delay_high = 6;
      credit_hold_until = 0;
      write_credit_delay = 0;
      write_credit_spacing = 1;
      clear_memory();
      reset_channels();
    endfunction

    function void clear_memory();
      memory.delete();
    endfunction

    // The copy channels are reset with core_rst_n
    function void reset_channels();
      response_tag.delete();
      response_data.delete();
      response_due.delete();
      foreach (tag_outstanding[tag]) begin
        tag_outstanding[tag] = 0;
      end
      read_credits = 4;
      write_credits = 4;
      read_credit_due.delete();
      write_credit_due.delete();
      reads_issued = 0;
      writes_issued = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Media
    // ------------------------------------------------------------------------
    function line_t read(media_t address);
      if (memory.exists(address)) begin
        return memory[address];
      end
      return initial_content(address);
    endfunction

    function void write(media_t address, line_t data);
      memory[address] = data;
    endfunction

    // ------------------------------------------------------------------------
    // Delays
    // ------------------------------------------------------------------------
    function int random_between(int low, int high);
      if (high <= low) begin
        return low;
      end
      return low + int'($urandom % (high - low + 1));
    endfunction

    function int credit_delay();
      if (credit_long_percent > 0 && ($urandom % 100) < credit_long_percent) begin
        return random_between(credit_delay_high, credit_long_high);
      end
      return random_between(credit_delay_low, credit_delay_high);
    endfunction

    // Credits of one channel come back in order, at most one per spacing
    function void schedule_credit(ref longint due [$], input longint cycle, input int delay, input int spacing);
      longint when;
      when = cycle + delay;
      if (when < credit_hold_until) begin
        when = credit_hold_until;
      end
      if (due.size() > 0 && when < due[$] + spacing) begin
        when = due[$] + spacing;
      end
      due.push_back(when);
    endfunction

    // ------------------------------------------------------------------------
    // Copy requests, performed in their issue cycle
    // ------------------------------------------------------------------------
    function string issue_read(bit [5:0] tag, media_t address, longint cycle);
      if (read_credits == 0) begin
        return $sformatf("copy read of %s issued without a read credit", media_text(address));
      end
      if (tag_outstanding[tag]) begin
        return $sformatf("copy read tag %0d issued while a read with that tag is outstanding", tag);
      end
      read_credits--;
      reads_issued++;
      tag_outstanding[tag] = 1;
      response_tag.push_back(tag);
      response_data.push_back(read(address));
      response_due.push_back(cycle + random_between(response_delay_low, response_delay_high));
      schedule_credit(read_credit_due, cycle, credit_delay(), 1);
      return "";
    endfunction

    function string issue_write(media_t address, line_t data, longint cycle);
      if (write_credits == 0) begin
        return $sformatf("copy write of %s issued without a write credit", media_text(address));
      end
      write_credits--;
      writes_issued++;
      write(address, data);
      schedule_credit(write_credit_due, cycle, write_credit_delay > 0 ? write_credit_delay : credit_delay(), write_credit_spacing);
      return "";
    endfunction

    // Credit pulse for the edge at cycle, if one is due; the engine owns
    // the credit from the edge that samples the pulse
    function bit read_credit_pulse(longint cycle);
      if (read_credit_due.size() > 0 && read_credit_due[0] <= cycle) begin
        void'(read_credit_due.pop_front());
        return 1;
      end
      return 0;
    endfunction

    function bit write_credit_pulse(longint cycle);
      if (write_credit_due.size() > 0 && write_credit_due[0] <= cycle) begin
        void'(write_credit_due.pop_front());
        return 1;
      end
      return 0;
    endfunction

    function void read_credit_sampled();
      read_credits++;
    endfunction

    function void write_credit_sampled();
      write_credits++;
    endfunction

    // Pick any response that is due, so that they return out of order
    function bit pick_response(longint cycle, output bit [5:0] tag, output line_t data);
      int due [$];
      int choice;
      tag = 0;
      data = 0;
      foreach (response_due[index]) begin
        if (response_due[index] <= cycle) begin
          due.push_back(index);
        end
      end
      if (due.size() == 0) begin
        return 0;
      end
      choice = due[$urandom % due.size()];
      tag = response_tag[choice];
      data = response_data[choice];
      response_tag.delete(choice);
      response_data.delete(choice);
      response_due.delete(choice);
      return 1;
    endfunction

    function void response_taken(bit [5:0] tag);
      tag_outstanding[tag] = 0;
    endfunction

    function bit idle();
      return response_tag.size() == 0 && read_credit_due.size() == 0 && write_credit_due.size() == 0;
    endfunction

  endclass

endpackage
