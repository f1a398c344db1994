// ----------------------------------------------------------------------------
// reference_model.sv  Transaction-level model of the tiering engine
// ----------------------------------------------------------------------------
package reference_model_pkg;

  // --------------------------------------------------------------------------
  // Sizes and types
  // --------------------------------------------------------------------------
  localparam int SETS          = 2048;
  localparam int WAYS          = 4;
  localparam int PAGE_LINES    = 32768;
  localparam int COUNT_MAX     = 1023;
  localparam int BANKS         = 16;
  localparam int BANK_WORDS    = 256;
  localparam int EPOCH_MINIMUM = 4096;

  typedef bit [34:0]  media_t;
  typedef bit [33:0]  host_line_t;
  typedef bit [18:0]  page_t;
  typedef bit [511:0] line_t;

  typedef enum int {
    OPERATION_READ,
    OPERATION_FULL_WRITE,
    OPERATION_PARTIAL_WRITE
  } operation_t;

  // --------------------------------------------------------------------------
  // Addresses
  // --------------------------------------------------------------------------
  function automatic media_t fast_address(bit [10:0] set, bit [1:0] way, bit [14:0] line);
    return {1'b1, 6'd0, set, way, line};
  endfunction

  function automatic media_t slow_address(bit [7:0] tag, bit [10:0] set, bit [14:0] line);
    return {1'b0, tag, set, line};
  endfunction

  function automatic bit is_fast(media_t address);
    return address[34];
  endfunction

  function automatic bit [10:0] media_set(media_t address);
    if (address[34]) begin
      return address[27:17];
    end
    return address[25:15];
  endfunction

  function automatic bit [1:0] media_way(media_t address);
    return address[16:15];
  endfunction

  function automatic bit [7:0] media_tag(media_t address);
    return address[33:26];
  endfunction

  function automatic bit [14:0] media_line(media_t address);
    return address[14:0];
  endfunction

  // Fast addresses keep bits 33 to 28 at zero, slow ones a tag of 4 or more
  function automatic bit media_well_formed(media_t address);
    if (address[34]) begin
      return address[33:28] == 6'd0;
    end
    return address[33:26] >= 8'd4;
  endfunction

  function automatic string media_text(media_t address);
    if (address[34]) begin
      return $sformatf("fast frame %0d/%0d line %0d", address[27:17], address[16:15], address[14:0]);
    end
    return $sformatf("slow page %0d/%0d line %0d", address[33:26], address[25:15], address[14:0]);
  endfunction

  function automatic string page_text(page_t page);
    return $sformatf("page 0x%05h (tag %0d set %0d)", page, page[18:11], page[10:0]);
  endfunction

  // --------------------------------------------------------------------------
  // Line contents
  // --------------------------------------------------------------------------
  // A line nobody wrote holds a pattern of its own media address, and every
  // host write carries its unique request number, so misplaced data shows.
  function automatic line_t initial_content(media_t address);
    line_t     value;
    bit [31:0] mix;
    value[31:0]  = address[31:0];
    value[63:32] = {29'h0AD5_A000, address[34:32]};
    mix = address[31:0] ^ {address[34:32], 29'h0AC3_5E17};
    for (int word = 2; word < 16; word++) begin
      mix = mix * 32'h9E37_79B1 + 32'h7F4A_7C15 + word;
      value[32 * word +: 32] = mix ^ (mix >> 15);
    end
    return value;
  endfunction

  function automatic line_t full_write_content(bit [23:0] request);
    line_t value;
    for (int word = 0; word < 16; word++) begin
      value[32 * word +: 32] = {4'hF, word[3:0], request};
    end
    return value;
  endfunction

  // A partial write replaces one word, chosen by its request number
  function automatic line_t partial_write_merge(line_t old_value, bit [23:0] request);
    line_t value;
    value = old_value;
    value[32 * request[3:0] +: 32] = {4'h5, request[7:4], request};
    return value;
  endfunction

  // Request number in the passed-through fields: tag, reserved and low bits
  function automatic bit [23:0] header_request(bit [63:0] header);
    return {header[5:0], header[43:42], header[59:44]};
  endfunction

  function automatic bit [63:0] make_header(bit [3:0] opcode, host_line_t line, bit [23:0] request);
    return {opcode, request[15:0], request[17:16], 1'b0, 1'b0, line, request[23:18]};
  endfunction

  function automatic operation_t header_operation(bit [63:0] header);
    if (header[63:60] == 4'd1) begin
      return OPERATION_FULL_WRITE;
    end
    if (header[63:60] == 4'd2) begin
      return OPERATION_PARTIAL_WRITE;
    end
    return OPERATION_READ;
  endfunction

  // --------------------------------------------------------------------------
  // Counter slot of a page
  // --------------------------------------------------------------------------
  function automatic bit [3:0] counter_bank(page_t page);
    return page[3:0];
  endfunction

  function automatic bit [7:0] counter_word(page_t page);
    return page[11:4];
  endfunction

  function automatic bit [1:0] counter_slot(page_t page);
    return page[13:12];
  endfunction

  function automatic bit [4:0] counter_tag(page_t page);
    return page[18:14];
  endfunction

  // ==========================================================================
  // Sorted list model
  // ==========================================================================
  // Offers are applied in the order of the samples that caused them. Pages
  // in different banks can reach the list in another order, so a run that
  // reads the list back keeps its listed counts distinct or its offers apart.
  class list_model;

    page_t page [$];
    int    count [$];
    int    depth;

    function new(int list_depth);
      depth = list_depth;
    endfunction

    function void clear();
      page.delete();
      count.delete();
    endfunction

    function int position(page_t wanted);
      foreach (page[index]) begin
        if (page[index] == wanted) begin
          return index;
        end
      end
      return -1;
    endfunction

    // Placed after every entry of equal count
    function void place(page_t offered, int offered_count);
      int index;
      index = 0;
      while (index < count.size() && count[index] >= offered_count) begin
        index++;
      end
      page.insert(index, offered);
      count.insert(index, offered_count);
    endfunction

    function void remove(page_t removed);
      int index;
      index = position(removed);
      if (index >= 0) begin
        page.delete(index);
        count.delete(index);
      end
    endfunction

    function void offer(page_t offered, int offered_count, bit update_only);
      if (position(offered) >= 0) begin
        remove(offered);
        place(offered, offered_count);
        return;
      end
      if (update_only) begin
        return;
      end
      if (page.size() < depth) begin
        place(offered, offered_count);
      end else if (offered_count > count[depth - 1]) begin
        void'(page.pop_back());
        void'(count.pop_back());
        place(offered, offered_count);
      end
    endfunction

    // SORTER_ENTRY word of one index
    function bit [31:0] entry(int index);
      if (index >= page.size()) begin
        return 32'h0;
      end
      return {1'b1, 2'b00, page[index], 10'(count[index])};
    endfunction

  endclass

  // ==========================================================================
  // Counter model
  // ==========================================================================
  // Slots follow every sample that the bench sends at 1:1 sampling. A run at
  // the reset epoch length sees no tick; a run that shortens the epoch clears
  // ticks_followed, and a read may then be one halving below the model.
  class counter_model;

    bit [4:0] tag [BANKS][BANK_WORDS][4];
    int       count [BANKS][BANK_WORDS][4];
    bit       unknown [BANKS][BANK_WORDS][4];
    bit       ticks_followed;

    function new();
      clear();
    endfunction

    function void clear();
      foreach (tag[bank, word, slot]) begin
        tag[bank][word][slot] = 0;
        count[bank][word][slot] = 0;
        unknown[bank][word][slot] = 0;
      end
      ticks_followed = 1;
    endfunction

    function void sample(page_t page);
      int bank;
      int word;
      int slot;
      bank = page[3:0];
      word = page[11:4];
      slot = page[13:12];
      if (tag[bank][word][slot] == page[18:14]) begin
        if (count[bank][word][slot] < COUNT_MAX) begin
          count[bank][word][slot]++;
        end
      end else if (count[bank][word][slot] == 0) begin
        tag[bank][word][slot] = page[18:14];
        count[bank][word][slot] = 1;
      end else begin
        count[bank][word][slot]--;
      end
    endfunction

    // A sample and the offer it sends: the page after a match or a
    // take-over if it is slow, else the owner, update only
    function void sample_listed(page_t page, bit slow, list_model list);
      page_t owner;
      bit    owned;
      owner = page;
      owner[18:14] = slot_tag(page);
      owned = (slot_tag(page) != page[18:14]) && (slot_count(page) != 0);
      sample(page);
      if (owned) begin
        list.offer(owner, slot_count(page), 1'b1);
      end else if (slow) begin
        list.offer(page, slot_count(page), 1'b0);
      end
    endfunction

    function bit [4:0] slot_tag(page_t page);
      return tag[page[3:0]][page[11:4]][page[13:12]];
    endfunction

    function int slot_count(page_t page);
      return count[page[3:0]][page[11:4]][page[13:12]];
    endfunction

    // Count that the promotion controller sees for an occupant
    function int occupant_count(page_t page);
      if (slot_tag(page) != page[18:14]) begin
        return 0;
      end
      return slot_count(page);
    endfunction

    // Counter read through COUNT_PAGE and COUNT_RESULT
    function string check_read(page_t page, bit [4:0] read_tag, int read_count);
      int expected_low;
      expected_low = ticks_followed ? slot_count(page) : slot_count(page) >> 1;
      if (read_tag != slot_tag(page)) begin
        return $sformatf("counter of %s reads tag %0d count %0d, expected tag %0d", page_text(page), read_tag, read_count, slot_tag(page));
      end
      if (read_count < expected_low || read_count > slot_count(page)) begin
        return $sformatf("counter of %s reads %0d, expected %0d%s", page_text(page), read_count, slot_count(page), ticks_followed ? "" : " or one halving less");
      end
      return "";
    endfunction

  endclass

  // ==========================================================================
  // Remap table, host data and swap tracking
  // ==========================================================================
  class reference_model;

    // Remap table as the swaps leave it
    bit [7:0]   occupant [SETS][WAYS];
    int         entry_error [SETS][WAYS];

    // Host lines written since reset, and pages whose unwritten lines were
    // remapped without a move by the error test access
    line_t      written [host_line_t];
    media_t     page_base [page_t];

    // Swap in progress, as seen on the copy channels
    bit         swap_open;
    bit         swap_fast_seen;
    bit         swap_slow_seen;
    bit         swap_identified;
    bit [10:0]  swap_set;
    bit [1:0]   swap_way;
    bit [7:0]   swap_slow_tag;
    bit [7:0]   swap_new_occupant;
    page_t      incoming_page;
    page_t      outgoing_page;
    bit         line_read [PAGE_LINES];
    bit         slow_read [PAGE_LINES];
    bit         incoming_landed [PAGE_LINES];
    bit         outgoing_landed [PAGE_LINES];
    bit         incoming_partial_sent [PAGE_LINES];
    bit         outgoing_write_sent [PAGE_LINES];
    bit         outgoing_stale [PAGE_LINES];
    bit         incoming_returned [PAGE_LINES];
    bit         outgoing_returned [PAGE_LINES];
    int         lines_done;
    int         lines_staged;

    // Headers judged in each line state, and again for a staged line whose
    // two copies are back, so that a directed case can tell that it reached
    // the state it aims at
    int         judged [string];

    // Headers to the swap's set that arrived before the swap was identified
    host_line_t deferred_line [$];
    media_t     deferred_media [$];
    operation_t deferred_operation [$];
    bit         deferred_staged [$];
    bit         deferred_slow_read [$];
    longint     last_copy_write_cycle;
    bit [14:0]  exposed_lines [$];

    // Completed swaps since reset
    int         swaps_completed;
    bit [10:0]  completed_set [$];
    bit [1:0]   completed_way [$];
    bit [7:0]   completed_new [$];
    page_t      moved_pages [$];

    function new();
      reset();
    endfunction

    // A core reset restores the identity and leaves memory undefined, so the
    // bench clears its media model at the same time
    function void reset();
      foreach (occupant[set, way]) begin
        occupant[set][way] = way;
        entry_error[set][way] = 0;
      end
      written.delete();
      page_base.delete();
      swap_open = 0;
      swap_fast_seen = 0;
      swap_slow_seen = 0;
      swap_identified = 0;
      deferred_line.delete();
      deferred_media.delete();
      deferred_operation.delete();
      deferred_staged.delete();
      deferred_slow_read.delete();
      last_copy_write_cycle = -1;
      swaps_completed = 0;
      completed_set.delete();
      completed_way.delete();
      completed_new.delete();
      moved_pages.delete();
    endfunction

    // ------------------------------------------------------------------------
    // Locations
    // ------------------------------------------------------------------------
    function media_t page_location(page_t page, bit [14:0] line);
      bit [10:0] set;
      bit [7:0]  page_tag;
      set = page[10:0];
      page_tag = page[18:11];
      for (int way = 0; way < WAYS; way++) begin
        if (occupant[set][way] == page_tag) begin
          return fast_address(set, way, line);
        end
      end
      if (page_tag < 4 && occupant[set][page_tag] != page_tag) begin
        return slow_address(occupant[set][page_tag], set, line);
      end
      return slow_address(page_tag, set, line);
    endfunction

    function media_t location(host_line_t line);
      return page_location(line[33:15], line[14:0]);
    endfunction

    // Home location: the identity place of the page
    function media_t home_location(host_line_t line);
      if (line[33:26] < 4) begin
        return fast_address(line[25:15], line[27:26], line[14:0]);
      end
      return slow_address(line[33:26], line[25:15], line[14:0]);
    endfunction

    function bit page_is_fast(page_t page);
      for (int way = 0; way < WAYS; way++) begin
        if (occupant[page[10:0]][way] == page[18:11]) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Page held by a location in the current table
    function page_t page_at(media_t address);
      bit [10:0] set;
      bit [7:0]  slow_tag;
      set = media_set(address);
      if (is_fast(address)) begin
        return {occupant[set][media_way(address)], set};
      end
      slow_tag = media_tag(address);
      for (int way = 0; way < WAYS; way++) begin
        if (occupant[set][way] == slow_tag) begin
          return {6'd0, way[1:0], set};
        end
      end
      return {slow_tag, set};
    endfunction

    function bit set_has_double_error(bit [10:0] set);
      for (int way = 0; way < WAYS; way++) begin
        if (entry_error[set][way] == 2) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Poison and the home location are taken only when no correct way holds
    // the page and a way that might hold it is uncorrectable. A tag below 4
    // can be held by its own way alone, so a damaged other way leaves it
    // where its own way sends it.
    function bit poisoned(page_t page);
      bit [10:0] set;
      bit [7:0]  page_tag;
      set = page[10:0];
      page_tag = page[18:11];
      for (int way = 0; way < WAYS; way++) begin
        if (entry_error[set][way] != 2 && occupant[set][way] == page_tag) begin
          return 0;
        end
      end
      if (page_tag < 4) begin
        return entry_error[set][page_tag] == 2;
      end
      return set_has_double_error(set);
    endfunction

    // ------------------------------------------------------------------------
    // Host data
    // ------------------------------------------------------------------------
    function line_t expected(host_line_t line);
      media_t base;
      if (written.exists(line)) begin
        return written[line];
      end
      if (page_base.exists(line[33:15])) begin
        base = page_base[line[33:15]];
        return initial_content({base[34:15], line[14:0]});
      end
      return initial_content(home_location(line));
    endfunction

    function void host_write(host_line_t line, operation_t operation, bit [23:0] request);
      if (operation == OPERATION_FULL_WRITE) begin
        written[line] = full_write_content(request);
      end else begin
        written[line] = partial_write_merge(expected(line), request);
      end
    endfunction

    // Unwritten lines of a page that the error test access moved without its
    // data read the pattern of the page's new location
    function void retarget_page(page_t page, media_t new_base);
      page_base[page] = {new_base[34:15], 15'd0};
    endfunction

    // ------------------------------------------------------------------------
    // Copy channels
    // ------------------------------------------------------------------------
    function void open_swap();
      swap_open = 1;
      swap_fast_seen = 0;
      swap_slow_seen = 0;
      swap_identified = 0;
      foreach (line_read[line]) begin
        line_read[line] = 0;
        slow_read[line] = 0;
        incoming_landed[line] = 0;
        outgoing_landed[line] = 0;
        incoming_partial_sent[line] = 0;
        outgoing_write_sent[line] = 0;
        outgoing_stale[line] = 0;
        incoming_returned[line] = 0;
        outgoing_returned[line] = 0;
      end
      lines_done = 0;
      lines_staged = 0;
      deferred_line.delete();
      deferred_media.delete();
      deferred_operation.delete();
      deferred_staged.delete();
      deferred_slow_read.delete();
      exposed_lines.delete();
    endfunction

    // Learn the pair of locations from copy addresses; returns an error text
    function string note_copy_address(media_t address);
      if (!media_well_formed(address)) begin
        return $sformatf("copy address %09h is not a location", address);
      end
      if (!swap_open) begin
        open_swap();
      end
      if ((swap_fast_seen || swap_slow_seen) && media_set(address) != swap_set) begin
        return $sformatf("copy address %s is outside the swap's set %0d", media_text(address), swap_set);
      end
      swap_set = media_set(address);
      if (is_fast(address)) begin
        if (swap_fast_seen && media_way(address) != swap_way) begin
          return $sformatf("copy address %s is not the swap's frame way %0d", media_text(address), swap_way);
        end
        swap_fast_seen = 1;
        swap_way = media_way(address);
      end else begin
        if (swap_slow_seen && media_tag(address) != swap_slow_tag) begin
          return $sformatf("copy address %s is not the swap's slow page tag %0d", media_text(address), swap_slow_tag);
        end
        swap_slow_seen = 1;
        swap_slow_tag = media_tag(address);
      end
      if (!swap_identified && swap_fast_seen && swap_slow_seen) begin
        return identify_swap();
      end
      return "";
    endfunction

    // A swap exchanges frame {set, way} with slow page {tag, set}, where the
    // way holds either its own page or that tag
    function string identify_swap();
      bit [7:0] old_occupant;
      string    error;
      old_occupant = occupant[swap_set][swap_way];
      if (entry_error[swap_set][swap_way] == 2) begin
        return $sformatf("swap uses the uncorrectable entry of set %0d way %0d", swap_set, swap_way);
      end
      if (old_occupant == swap_way) begin
        for (int way = 0; way < WAYS; way++) begin
          if (occupant[swap_set][way] == swap_slow_tag) begin
            return $sformatf("swap of way %0d in set %0d takes tag %0d, which way %0d already holds", swap_way, swap_set, swap_slow_tag, way);
          end
        end
        swap_new_occupant = swap_slow_tag;
        incoming_page = {swap_slow_tag, swap_set};
        outgoing_page = {6'd0, swap_way, swap_set};
      end else if (old_occupant == swap_slow_tag) begin
        swap_new_occupant = {6'd0, swap_way};
        incoming_page = {6'd0, swap_way, swap_set};
        outgoing_page = {swap_slow_tag, swap_set};
      end else begin
        return $sformatf("swap pairs frame %0d/%0d, which holds tag %0d, with slow page tag %0d", swap_set, swap_way, old_occupant, swap_slow_tag);
      end
      swap_identified = 1;

      // Headers to the set that left while the pair was still unknown; only
      // reads had been issued, so the state of each line is its read flag
      while (deferred_line.size() > 0) begin
        error = check_deferred(deferred_line.pop_front(), deferred_media.pop_front(), deferred_operation.pop_front(), deferred_staged.pop_front(), deferred_slow_read.pop_front());
        if (error != "") begin
          return error;
        end
      end
      return "";
    endfunction

    function string copy_read(media_t address);
      string error;
      error = note_copy_address(address);
      if (error != "") begin
        return error;
      end
      if (outgoing_landed[address[14:0]]) begin
        return $sformatf("copy read of %s after its pair was written", media_text(address));
      end
      if (!line_read[address[14:0]]) begin
        lines_staged++;
        if (lines_staged > 32) begin
          return $sformatf("copy read of %s stages a 33rd line pair", media_text(address));
        end
      end
      line_read[address[14:0]] = 1;
      if (!is_fast(address)) begin
        slow_read[address[14:0]] = 1;
        incoming_returned[address[14:0]] = 0;
      end else begin
        outgoing_stale[address[14:0]] = 0;
        outgoing_returned[address[14:0]] = 0;
      end
      return "";
    endfunction

    // Response to the copy read of an address, as the engine takes it
    function void copy_response(media_t address);
      if (!swap_open) begin
        return;
      end
      if (is_fast(address)) begin
        outgoing_returned[address[14:0]] = 1;
      end else begin
        incoming_returned[address[14:0]] = 1;
      end
    endfunction

    // Both copies of a pair are back in staging since their last reads
    function bit pair_returned(bit [14:0] line);
      return incoming_returned[line] && outgoing_returned[line];
    endfunction

    // Every copy write must carry what the page moving in holds now
    function string copy_write(media_t address, line_t data, longint cycle, output bit finished);
      string      error;
      bit [14:0]  line;
      host_line_t host_line;
      finished = 0;
      error = note_copy_address(address);
      if (error != "") begin
        return error;
      end
      if (!swap_identified) begin
        return $sformatf("copy write to %s before both pages of the swap were read", media_text(address));
      end
      line = address[14:0];
      if (!line_read[line]) begin
        return $sformatf("copy write to %s before any read of its pair", media_text(address));
      end
      if (is_fast(address)) begin
        host_line = {incoming_page, line};
        if (incoming_landed[line]) begin
          return $sformatf("incoming copy write to %s after a host full-line write had placed the line there", media_text(address));
        end
        if (outgoing_landed[line]) begin
          return $sformatf("incoming copy write to %s after the outgoing one", media_text(address));
        end
        incoming_landed[line] = 1;
      end else begin
        host_line = {outgoing_page, line};
        // A host full-line write of the incoming line in the same cycle
        // places it after the copy, which the bench checks at the cycle end
        if (!incoming_landed[line]) begin
          exposed_lines.push_back(line);
        end
        if (outgoing_landed[line]) begin
          return $sformatf("second outgoing copy write to %s", media_text(address));
        end
        outgoing_landed[line] = 1;
        lines_done++;
        lines_staged--;
      end
      if (data != expected(host_line)) begin
        return $sformatf("copy write to %s carries %0h..., but %s line %0d holds %0h...", media_text(address), data[63:0], page_text(host_line[33:15]), line, expected(host_line) >> 448);
      end
      last_copy_write_cycle = cycle;
      if (lines_done == PAGE_LINES) begin
        finish_swap();
        finished = 1;
      end
      return "";
    endfunction

    function void finish_swap();
      completed_set.push_back(swap_set);
      completed_way.push_back(swap_way);
      completed_new.push_back(swap_new_occupant);
      moved_pages.push_back(incoming_page);
      moved_pages.push_back(outgoing_page);
      occupant[swap_set][swap_way] = swap_new_occupant;
      swaps_completed++;
      swap_open = 0;
      swap_identified = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Translation of one header as it leaves on fab_req
    // ------------------------------------------------------------------------
    function bit page_in_swap(page_t page);
      return swap_open && swap_identified && (page == incoming_page || page == outgoing_page);
    endfunction

    // Location that the line states of the swap allow for one header
    function string check_swap_header(host_line_t line, media_t media, operation_t operation);
      bit [14:0] index;
      index = line[14:0];
      return check_line_state(line, media, operation, line_read[index], slow_read[index]);
    endfunction

    function string check_deferred(host_line_t line, media_t media, operation_t operation, bit staged, bit incoming_staged);
      if (line[33:15] != incoming_page && line[33:15] != outgoing_page) begin
        if (media != location(line)) begin
          return $sformatf("%s line %0d went to %s, expected %s", page_text(line[33:15]), line[14:0], media_text(media), media_text(location(line)));
        end
        return "";
      end
      return check_line_state(line, media, operation, staged, incoming_staged);
    endfunction

    function void count_judged(string state);
      if (!judged.exists(state)) begin
        judged[state] = 0;
      end
      judged[state]++;
    endfunction

    function int judged_count(string state);
      return judged.exists(state) ? judged[state] : 0;
    endfunction

    // The state is the one at the header's first cycle on fab_req_. A line
    // is staged from its first read, but for the incoming page only from the
    // read of B, its incoming location.
    function string check_line_state(host_line_t line, media_t media, operation_t operation, bit any_read, bit incoming_read);
      bit [14:0] index;
      media_t    old_location;
      media_t    new_location;
      media_t    allowed;
      bit        incoming;
      bit        staged;
      string     state;
      string     side;
      index = line[14:0];
      incoming = (line[33:15] == incoming_page);
      staged = incoming ? incoming_read : any_read;
      side = incoming ? "incoming" : "outgoing";
      if (incoming) begin
        old_location = slow_address(swap_slow_tag, swap_set, index);
        new_location = fast_address(swap_set, swap_way, index);
      end else begin
        old_location = fast_address(swap_set, swap_way, index);
        new_location = slow_address(swap_slow_tag, swap_set, index);
      end

      // Not staged and written lines, every opcode
      if (outgoing_landed[index]) begin
        allowed = new_location;
        state = "written";
      end else if (!staged) begin
        allowed = old_location;
        state = "not staged";

      // Staged incoming line
      end else if (incoming) begin
        if (incoming_landed[index]) begin
          allowed = new_location;
          state = "staged, A overwritten";
        end else if (operation == OPERATION_READ) begin
          allowed = old_location;
          state = "staged, read";
        end else if (operation == OPERATION_FULL_WRITE) begin
          if (outgoing_stale[index]) begin
            return $sformatf("full-line write to incoming %s line %0d left for %s while the staged outgoing copy was stale", page_text(line[33:15]), index, media_text(media));
          end
          allowed = new_location;
          state = "staged, full-line write";
        end else begin
          if (incoming_partial_sent[index]) begin
            return $sformatf("second partial write to incoming %s line %0d left for %s before the incoming write", page_text(line[33:15]), index, media_text(media));
          end
          allowed = old_location;
          state = outgoing_write_sent[index] ? "staged, partial write after an outgoing write" : "staged, partial write";
        end

      // Staged outgoing line
      end else begin
        if (incoming_landed[index]) begin
          return $sformatf("outgoing %s line %0d left for %s while its old location was overwritten and its outgoing write not issued", page_text(line[33:15]), index, media_text(media));
        end
        if (operation != OPERATION_READ && outgoing_write_sent[index]) begin
          return $sformatf("second write to outgoing %s line %0d left for %s before the outgoing write", page_text(line[33:15]), index, media_text(media));
        end
        allowed = old_location;
        state = (operation == OPERATION_READ) ? "staged, read" : "staged, write";
      end
      if (media != allowed) begin
        return $sformatf("%s %s line %0d (%s) went to %s, expected %s", side, page_text(line[33:15]), index, state, media_text(media), media_text(allowed));
      end
      count_judged({side, " ", state});
      if (staged && !outgoing_landed[index] && pair_returned(index)) begin
        count_judged({side, " ", state, ", pair returned"});
      end

      // Marks that the header leaves
      if (staged && !outgoing_landed[index]) begin
        if (incoming && operation == OPERATION_FULL_WRITE) begin
          incoming_landed[index] = 1;
        end
        if (incoming && operation == OPERATION_PARTIAL_WRITE && !incoming_landed[index]) begin
          incoming_partial_sent[index] = 1;
        end
        if (!incoming && operation != OPERATION_READ) begin
          outgoing_write_sent[index] = 1;
          outgoing_stale[index] = 1;
        end
      end
      return "";
    endfunction

    // Outgoing writes of this cycle whose incoming line never reached A
    function string exposed_error();
      bit [14:0] line;
      while (exposed_lines.size() > 0) begin
        line = exposed_lines.pop_front();
        if (!incoming_landed[line]) begin
          return $sformatf("outgoing copy write to line %0d of slow page %0d/%0d before the incoming line reached its frame", line, swap_slow_tag, swap_set);
        end
      end
      return "";
    endfunction

    // Returns an error text, empty when the location is allowed
    function string check_translation(host_line_t line, media_t media, operation_t operation);
      page_t page;
      page = line[33:15];
      if (page_in_swap(page)) begin
        return check_swap_header(line, media, operation);
      end
      if (swap_open && !swap_identified && page[10:0] == swap_set) begin
        deferred_line.push_back(line);
        deferred_media.push_back(media);
        deferred_operation.push_back(operation);
        deferred_staged.push_back(line_read[line[14:0]]);
        deferred_slow_read.push_back(slow_read[line[14:0]]);
        return "";
      end
      if (media == location(line)) begin
        return "";
      end
      return $sformatf("%s line %0d went to %s, expected %s", page_text(page), line[14:0], media_text(media), media_text(location(line)));
    endfunction

  endclass

endpackage
