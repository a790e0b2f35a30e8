// Reference model of the reinterleave engine as seen at its ports.
`timescale 1ns/1ps

package hre_model_pkg;

  typedef logic [39:0] line_address_t;
  typedef logic [63:0] token_t;

  localparam int LINES = 256;
  localparam int HOT_DEPTH = 32;
  localparam int COLD_DEPTH = 32;
  localparam int SLOTS = 2;

  // Register map
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_CONTROL        = 12'h004;
  localparam logic [11:0] REG_STATUS         = 12'h008;
  localparam logic [11:0] REG_EPOCH_LENGTH   = 12'h00C;
  localparam logic [11:0] REG_HOT_THRESHOLD  = 12'h010;
  localparam logic [11:0] REG_COLD_THRESHOLD = 12'h014;
  localparam logic [11:0] REG_PROBE_BUDGET   = 12'h018;
  localparam logic [11:0] REG_RECOPY_LIMIT   = 12'h01C;
  localparam logic [11:0] REG_STRIPE_BASE    = 12'h020;
  localparam logic [11:0] REG_STRIPE_LIMIT   = 12'h024;
  localparam logic [11:0] REG_SWAP_A         = 12'h030;
  localparam logic [11:0] REG_SWAP_B         = 12'h034;
  localparam logic [11:0] REG_SWAP_COMMAND   = 12'h038;
  localparam logic [11:0] REG_SWAP_RESULT    = 12'h03C;
  localparam logic [11:0] REG_SWAP_COUNT     = 12'h040;
  localparam logic [11:0] REG_RECOPY_COUNT   = 12'h044;
  localparam logic [11:0] REG_EPOCH_COUNT    = 12'h048;
  localparam logic [11:0] REG_ENTRY_COUNT    = 12'h04C;
  localparam logic [11:0] REG_READ_INDEX     = 12'h050;
  localparam logic [11:0] REG_READ_DATA0     = 12'h054;
  localparam logic [11:0] REG_READ_DATA1     = 12'h058;
  localparam logic [11:0] REG_READ_DATA2     = 12'h05C;
  localparam logic [11:0] REG_SLOT0_A        = 12'h060;
  localparam logic [11:0] REG_SLOT0_B        = 12'h064;
  localparam logic [11:0] REG_SLOT0_STATE    = 12'h068;
  localparam logic [11:0] REG_SLOT1_A        = 12'h070;
  localparam logic [11:0] REG_SLOT1_B        = 12'h074;
  localparam logic [11:0] REG_SLOT1_STATE    = 12'h078;

  localparam logic [31:0] ID_VALUE = 32'h4852_4501;

  // STATUS bits
  localparam int STATUS_READY        = 0;
  localparam int STATUS_SLOT0_ACTIVE = 1;
  localparam int STATUS_SLOT1_ACTIVE = 2;
  localparam int STATUS_LIVE         = 3;
  localparam int STATUS_RANGE_VALID  = 4;
  localparam int STATUS_COMMAND_BUSY = 5;
  localparam int STATUS_READ_BUSY    = 6;

  // Software commands and results
  localparam logic [1:0] COMMAND_SWAP    = 2'b01;
  localparam logic [1:0] COMMAND_RESTORE = 2'b10;
  localparam int RESULT_NONE    = 0;
  localparam int RESULT_STARTED = 1;
  localparam int RESULT_REFUSED = 2;
  localparam int REASON_RANGE   = 1;
  localparam int REASON_HOME    = 2;
  localparam int REASON_SLOT    = 3;
  localparam int REASON_WAY     = 4;
  localparam int REASON_ENTRY   = 5;

  // Swap-port ops
  localparam logic [1:0] OP_READ     = 2'b01;
  localparam logic [1:0] OP_WRITE    = 2'b10;
  localparam logic [1:0] OP_RESPONSE = 2'b11;

  // Host opcodes (opcode[1:0])
  localparam logic [1:0] HOST_READ    = 2'b00;
  localparam logic [1:0] HOST_WRITE   = 2'b01;
  localparam logic [1:0] HOST_PARTIAL = 2'b10;
  localparam logic [1:0] HOST_RMW     = 2'b11;

  localparam logic [11:0] READ_WRITE_REGISTERS [11] = '{
    REG_CONTROL, REG_EPOCH_LENGTH, REG_HOT_THRESHOLD, REG_COLD_THRESHOLD,
    REG_PROBE_BUDGET, REG_RECOPY_LIMIT, REG_STRIPE_BASE, REG_STRIPE_LIMIT,
    REG_SWAP_A, REG_SWAP_B, REG_READ_INDEX};

  localparam logic [11:0] READ_ONLY_REGISTERS [17] = '{
    REG_ID, REG_STATUS, REG_SWAP_RESULT, REG_SWAP_COUNT, REG_RECOPY_COUNT,
    REG_EPOCH_COUNT, REG_ENTRY_COUNT, REG_READ_DATA0, REG_READ_DATA1,
    REG_READ_DATA2, REG_SLOT0_A, REG_SLOT0_B, REG_SLOT0_STATE, REG_SLOT1_A,
    REG_SLOT1_B, REG_SLOT1_STATE, REG_SWAP_COMMAND};

  function automatic bit register_mapped(logic [11:0] address);
    foreach (READ_WRITE_REGISTERS[index]) begin
      if (READ_WRITE_REGISTERS[index] == address) return 1'b1;
    end
    foreach (READ_ONLY_REGISTERS[index]) begin
      if (READ_ONLY_REGISTERS[index] == address) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic [31:0] register_reset(logic [11:0] address);
    case (address)
      REG_ID:             return ID_VALUE;
      REG_EPOCH_LENGTH:   return 32'h1000;
      REG_HOT_THRESHOLD:  return 32'h40;
      REG_COLD_THRESHOLD: return 32'h8;
      REG_PROBE_BUDGET:   return 32'h100;
      REG_RECOPY_LIMIT:   return 32'h4;
      default:            return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] register_mask(logic [11:0] address);
    case (address)
      REG_CONTROL:        return 32'h0000_0003;
      REG_EPOCH_LENGTH:   return 32'h000F_FFFF;
      REG_HOT_THRESHOLD:  return 32'h0000_FFFF;
      REG_COLD_THRESHOLD: return 32'h0003_FFFF;
      REG_PROBE_BUDGET:   return 32'h0000_03FF;
      REG_RECOPY_LIMIT:   return 32'h0000_00FF;
      REG_READ_INDEX:     return 32'h0000_33FF;
      REG_SWAP_RESULT:    return 32'h0000_00F3;
      REG_ENTRY_COUNT:    return 32'h0000_07FF;
      REG_STATUS:         return 32'h0000_007F;
      REG_SLOT0_STATE,
      REG_SLOT1_STATE:    return 32'h01FF_0003;
      default:            return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] strobe_merge(logic [31:0] old_value, logic [31:0] new_value,
                                               logic [3:0] strobe);
    logic [31:0] merged;
    for (int lane = 0; lane < 4; lane++) begin
      merged[lane*8 +: 8] = strobe[lane] ? new_value[lane*8 +: 8] : old_value[lane*8 +: 8];
    end
    return merged;
  endfunction

  // Line tokens and their data beats
  function automatic token_t make_token(line_address_t line, int unsigned version);
    return {line, version[23:0]};
  endfunction

  function automatic line_address_t token_line(token_t token);
    return token[63:24];
  endfunction

  function automatic int unsigned token_version(token_t token);
    return int'(token[23:0]);
  endfunction

  function automatic string token_text(token_t token);
    return $sformatf("%h.%02h v%0d", token[63:32], token[31:24], token[23:0]);
  endfunction

  function automatic string line_text(line_address_t line);
    return $sformatf("%h.%02h", line[39:8], line[7:0]);
  endfunction

  // Every bit of both beats depends on the token, so a bit lost in the
  // staging buffer or a swapped beat changes the decoded token or fails the
  // comparison.
  function automatic logic [63:0] beat_key(int beat, int word);
    logic [63:0] key;
    key = 64'h9E37_79B9_7F4A_7C15 * 64'(beat * 4 + word + 1);
    return key ^ {key[31:0], key[63:32]};
  endfunction

  function automatic logic [255:0] beat_data(token_t token, int beat);
    logic [255:0] data;
    for (int word = 0; word < 4; word++) begin
      data[word*64 +: 64] = token ^ beat_key(beat, word);
    end
    return data;
  endfunction

  function automatic bit beat_decode(logic [255:0] data, int beat, output token_t token);
    token = data[63:0] ^ beat_key(beat, 0);
    return (beat_data(token, beat) === data);
  endfunction

  // One swap or restore of a stripe pair, from its first read to its last move
  class swap_episode;
    logic [31:0] stripe_x;
    logic [31:0] stripe_y;
    bit          restore;
    int          start_cycle;
    int          first_move_cycle;
    int          last_move_cycle;
    int          moves;
    int          reads;
    int          forced_moves;
    bit          done;
  endclass

  // A swap write whose data beats are still to come, or are checked
  class swap_write;
    int unsigned   sequence_number;
    line_address_t target;
    int            cycle;
    bit            expected_known;
    token_t        expected;
    bit            data_known;
    token_t        data;
    int            beats;
    logic [255:0]  first_beat;
  endclass

  typedef struct {
    int unsigned   sequence_number;
    line_address_t logical;
    token_t        expected;
    int            cycle;
  } deferred_check_t;

  typedef struct {
    int            first_cycle;
    int            cycle;
    line_address_t first_target;
    line_address_t second_target;
    bit            forced;
  } move_record_t;

  // The expander memory holds a token {logical line, version} per 64-byte
  // line instead of data. The stripe mapping is learned from the moves on
  // the swap port and checked against every east-port request, so a wrong
  // route, a stale move or a lost write shows up as a token mismatch.
  class hre_reference;

    // Expander memory
    token_t      contents [line_address_t];
    int unsigned pending [line_address_t];
    int unsigned latest [line_address_t];

    // Stripe pairs and their line bits (1 = the line lives at the partner)
    logic [31:0]  partner [logic [31:0]];
    logic [255:0] moved [logic [31:0]];
    swap_episode  episode_of [logic [31:0]];
    swap_episode  active_episodes [$];
    swap_episode  finished_episodes [$];
    int           first_read [logic [31:0]];
    int           line_reads [line_address_t];

    // Swap writes in flight
    swap_write        writes [int unsigned];
    token_t           written [int unsigned];
    int unsigned      beat_order [$];
    int unsigned      next_sequence;
    deferred_check_t  deferred [$];

    // First write of a move whose second write is still to come
    bit              half_valid;
    line_address_t   half_target;
    bit              half_partner_known;
    line_address_t   half_partner;
    int unsigned     half_sequence;
    int              half_cycle;
    line_address_t   half_between [$];

    // Installed range and run options, kept by the bench
    bit          range_valid;
    logic [31:0] range_base;
    logic [31:0] range_limit;
    int          recopy_limit;
    bit          other_channel;
    bit          loss_allowed;

    // Results
    int            cycle;
    string         errors [$];
    move_record_t  moves_seen [$];
    int            max_in_transit;
    int            lost_reads;
    int            host_reads;
    int            host_writes;
    int            swap_reads;
    int            swap_writes;
    int            rereads;

    function new();
      next_sequence = 1;
      recopy_limit = 4;
      reset_block();
    endfunction

    function void error(string text);
      errors.push_back(text);
    endfunction

    // Memory

    function token_t content(line_address_t physical);
      if (contents.exists(physical)) return contents[physical];
      return make_token(physical, 0);
    endfunction

    function token_t current(line_address_t logical);
      if (latest.exists(logical)) return make_token(logical, latest[logical]);
      return make_token(logical, 0);
    endfunction

    function void reinitialise_memory();
      contents.delete();
      pending.delete();
      latest.delete();
      deferred.delete();
      writes.delete();
      written.delete();
      beat_order.delete();
    endfunction

    // Mapping

    function line_address_t place(line_address_t logical);
      logic [31:0] stripe;
      stripe = logical[39:8];
      if (partner.exists(stripe) && moved[stripe][logical[7:0]]) begin
        return {partner[stripe], logical[7:0]};
      end
      return logical;
    endfunction

    // The mapping is a set of transpositions, so the owner of a physical
    // line is found with the same lookup.
    function line_address_t owner(line_address_t physical);
      return place(physical);
    endfunction

    function bit in_transit(logic [31:0] stripe);
      return episode_of.exists(stripe);
    endfunction

    function int transit_count();
      return active_episodes.size();
    endfunction

    function int swapped_pairs();
      int count;
      count = 0;
      foreach (partner[stripe]) begin
        if (stripe < partner[stripe] && moved[stripe] == '1 && !episode_of.exists(stripe)) begin
          count++;
        end
      end
      return count;
    endfunction

    function bit is_swapped(logic [31:0] stripe);
      return partner.exists(stripe) && moved[stripe] == '1 && !episode_of.exists(stripe);
    endfunction

    // A reset clears the table and the slots. The memory keeps what it has,
    // unless the bench reinitialises it with the block.
    function void reset_block();
      partner.delete();
      moved.delete();
      episode_of.delete();
      active_episodes.delete();
      first_read.delete();
      line_reads.delete();
      rereads = 0;
      half_valid = 1'b0;
      half_between.delete();
      range_valid = 1'b0;
      range_base = '0;
      range_limit = '0;
      recopy_limit = 4;
      foreach (beat_order[index]) begin
        line_address_t target;
        target = writes[beat_order[index]].target;
        if (pending.exists(target) && pending[target] == beat_order[index]) begin
          pending.delete(target);
          contents[target] = make_token('1, 0);
        end
      end
      beat_order.delete();
      writes.delete();
      written.delete();
      deferred.delete();
    endfunction

    function bit in_range(logic [31:0] stripe);
      return range_valid && stripe >= range_base && stripe <= range_limit;
    endfunction

    // Swap port

    function void swap_read(line_address_t physical, output token_t token,
                            output int unsigned sequence_number);
      logic [31:0] stripe;
      stripe = physical[39:8];
      swap_reads++;
      check_range(physical, "read");
      if (line_reads.exists(physical)) begin
        line_reads[physical]++;
        rereads++;
      end else begin
        line_reads[physical] = 1;
      end
      if (episode_of.exists(stripe)) begin
        episode_of[stripe].reads++;
      end else begin
        if (!first_read.exists(stripe)) first_read[stripe] = cycle;
      end
      token = content(physical);
      sequence_number = pending.exists(physical) ? pending[physical] : 0;
    endfunction

    function bit resolve(int unsigned sequence_number, output token_t token);
      token = '0;
      if (!written.exists(sequence_number)) return 1'b0;
      token = written[sequence_number];
      return 1'b1;
    endfunction

    function void check_range(line_address_t physical, string what);
      if (!range_valid) begin
        error($sformatf("swap-port %s of %s while STATUS.RANGE_VALID is 0", what,
                        line_text(physical)));
      end else if (!in_range(physical[39:8])) begin
        error($sformatf("swap-port %s of %s outside the installed range %h to %h", what,
                        line_text(physical), range_base, range_limit));
      end
    endfunction

    function void swap_write_command(line_address_t target);
      swap_write record;
      record = new();
      record.sequence_number = next_sequence++;
      record.target = target;
      record.cycle = cycle;
      writes[record.sequence_number] = record;
      beat_order.push_back(record.sequence_number);
      pending[target] = record.sequence_number;
      swap_writes++;
      check_range(target, "write");

      if (half_valid) begin
        if (half_partner_known && target != half_partner) begin
          error($sformatf("second write of the move of %s went to %s, not to the partner line %s",
                          line_text(half_target), line_text(target), line_text(half_partner)));
          half_valid = 1'b0;
          return;
        end
        if (target[7:0] != half_target[7:0] || target[39:8] == half_target[39:8]) begin
          error($sformatf("writes to %s and %s do not form the move of one line",
                          line_text(half_target), line_text(target)));
          half_valid = 1'b0;
          return;
        end
        foreach (half_between[index]) begin
          if (half_partner_known) break;
          if (half_between[index] == owner(target) || half_between[index] == owner(half_target)) begin
            error($sformatf("a request for %s left the east port between the two writes of its move",
                            line_text(half_between[index])));
          end
        end
        complete_move(half_target, target, half_sequence, record.sequence_number, half_cycle, 1'b0);
        half_valid = 1'b0;
      end else begin
        logic [31:0] stripe;
        stripe = target[39:8];
        half_valid = 1'b1;
        half_target = target;
        half_sequence = record.sequence_number;
        half_cycle = cycle;
        half_between.delete();
        half_partner_known = partner.exists(stripe);
        half_partner = half_partner_known ? {partner[stripe], target[7:0]} : '0;
      end
    endfunction

    function void swap_beat(logic [255:0] data);
      swap_write record;
      token_t first_token;
      token_t second_token;
      if (beat_order.size() == 0) begin
        error("swap-port data beat without a write command");
        return;
      end
      record = writes[beat_order[0]];
      if (record.beats == 0) begin
        record.first_beat = data;
        record.beats = 1;
        return;
      end
      void'(beat_order.pop_front());
      if (!beat_decode(record.first_beat, 0, first_token)) begin
        error($sformatf("swap write to %s: beat 0 is not a data beat of any line",
                        line_text(record.target)));
      end
      if (!beat_decode(data, 1, second_token)) begin
        error($sformatf("swap write to %s: beat 1 is not a data beat of any line",
                        line_text(record.target)));
      end else if (second_token != first_token) begin
        error($sformatf("swap write to %s: beats of different lines (%s, %s)",
                        line_text(record.target), token_text(first_token),
                        token_text(second_token)));
      end
      record.data = first_token;
      record.data_known = 1'b1;
      written[record.sequence_number] = first_token;
      if (pending.exists(record.target) && pending[record.target] == record.sequence_number) begin
        pending.delete(record.target);
        contents[record.target] = first_token;
      end
      check_write(record);
      for (int index = deferred.size() - 1; index >= 0; index--) begin
        if (deferred[index].sequence_number == record.sequence_number) begin
          if (first_token != deferred[index].expected) begin
            report_mismatch(deferred[index].logical, record.target, first_token,
                            deferred[index].expected, deferred[index].cycle);
          end
          deferred.delete(index);
        end
      end
      if (record.expected_known) writes.delete(record.sequence_number);
    endfunction

    function void check_write(swap_write record);
      if (!record.expected_known || !record.data_known) return;
      if (record.data != record.expected) begin
        error($sformatf("swap write to %s in cycle %0d carried %s, expected %s (current %s)",
                        line_text(record.target), record.cycle, token_text(record.data),
                        token_text(record.expected),
                        token_text(current(token_line(record.data)))));
      end
    endfunction

    function void expect_write(int unsigned sequence_number, token_t expected);
      if (!writes.exists(sequence_number)) return;
      writes[sequence_number].expected = expected;
      writes[sequence_number].expected_known = 1'b1;
      check_write(writes[sequence_number]);
      if (writes[sequence_number].data_known) writes.delete(sequence_number);
    endfunction

    // first_target received the data of the line living at second_target.
    // In a forced move second_target gets the host write instead of a swap
    // write (second_sequence = 0).
    function void complete_move(line_address_t first_target, line_address_t second_target,
                                int unsigned first_sequence, int unsigned second_sequence,
                                int first_cycle, bit forced);
      logic [31:0]   stripe_first;
      logic [31:0]   stripe_second;
      logic [7:0]    line;
      line_address_t owner_first;
      line_address_t owner_second;
      swap_episode   episode;
      move_record_t  record;
      bit            to_partner;

      stripe_first = first_target[39:8];
      stripe_second = second_target[39:8];
      line = first_target[7:0];
      owner_first = owner(first_target);
      owner_second = owner(second_target);

      expect_write(first_sequence, current(owner_second));
      if (!forced) expect_write(second_sequence, current(owner_first));

      // Pair bookkeeping
      if (!partner.exists(stripe_first) && !partner.exists(stripe_second)) begin
        if (other_channel && stripe_first[2:0] == stripe_second[2:0]) begin
          error($sformatf("automatic swap of %h and %h within one channel",
                          stripe_first, stripe_second));
        end
        partner[stripe_first] = stripe_second;
        partner[stripe_second] = stripe_first;
        moved[stripe_first] = '0;
        moved[stripe_second] = '0;
      end else if (!(partner.exists(stripe_first) && partner[stripe_first] == stripe_second)) begin
        error($sformatf("move of line %02h between %h and %h, which are not a swap pair (%s)",
                        line, stripe_first, stripe_second,
                        partner.exists(stripe_first) ?
                          $sformatf("%h is paired with %h", stripe_first, partner[stripe_first]) :
                          $sformatf("%h is paired with %h", stripe_second, partner[stripe_second])));
        return;
      end

      if (!episode_of.exists(stripe_first)) begin
        episode = new();
        episode.stripe_x = stripe_first;
        episode.stripe_y = stripe_second;
        episode.restore = (moved[stripe_first] == '1);
        episode.start_cycle = cycle;
        if (first_read.exists(stripe_first) && first_read[stripe_first] < episode.start_cycle) begin
          episode.start_cycle = first_read[stripe_first];
        end
        if (first_read.exists(stripe_second) && first_read[stripe_second] < episode.start_cycle) begin
          episode.start_cycle = first_read[stripe_second];
        end
        episode.first_move_cycle = cycle;
        episode.reads = count_reads(stripe_first) + count_reads(stripe_second);
        if (active_episodes.size() >= SLOTS) begin
          error($sformatf("the move of line %02h of %h and %h makes a third pair in transit",
                          line, stripe_first, stripe_second));
        end
        if (moved[stripe_first] != '0 && moved[stripe_first] != '1) begin
          error($sformatf("pair %h and %h resumes moving without an active slot",
                          stripe_first, stripe_second));
        end
        episode_of[stripe_first] = episode;
        episode_of[stripe_second] = episode;
        active_episodes.push_back(episode);
        first_read.delete(stripe_first);
        first_read.delete(stripe_second);
        if (active_episodes.size() > max_in_transit) max_in_transit = active_episodes.size();
      end
      episode = episode_of[stripe_first];

      to_partner = !moved[stripe_first][line];
      if (to_partner == episode.restore) begin
        error($sformatf("line %02h of %h and %h moved twice in one %s",
                        line, stripe_first, stripe_second, episode.restore ? "restore" : "swap"));
      end
      moved[stripe_first][line] = to_partner;
      moved[stripe_second][line] = to_partner;

      if (line_reads.exists(first_target)) line_reads.delete(first_target);
      if (line_reads.exists(second_target)) line_reads.delete(second_target);

      episode.moves++;
      episode.last_move_cycle = cycle;
      if (forced) episode.forced_moves++;
      record.first_cycle = first_cycle;
      record.cycle = cycle;
      record.first_target = first_target;
      record.second_target = second_target;
      record.forced = forced;
      moves_seen.push_back(record);

      if ((!episode.restore && moved[stripe_first] == '1) ||
          (episode.restore && moved[stripe_first] == '0)) begin
        episode.done = 1'b1;
        episode_of.delete(stripe_first);
        episode_of.delete(stripe_second);
        foreach (active_episodes[index]) begin
          if (active_episodes[index] == episode) begin
            active_episodes.delete(index);
            break;
          end
        end
        finished_episodes.push_back(episode);
        if (episode.restore) begin
          partner.delete(stripe_first);
          partner.delete(stripe_second);
          moved.delete(stripe_first);
          moved.delete(stripe_second);
        end
      end
    endfunction

    function int count_reads(logic [31:0] stripe);
      int count;
      count = 0;
      foreach (line_reads[line]) begin
        if (line[39:8] == stripe) count += line_reads[line];
      end
      return count;
    endfunction

    function int reads_of(line_address_t physical);
      return line_reads.exists(physical) ? line_reads[physical] : 0;
    endfunction

    // East port: request is req_data, result is rmp_data

    function void east_request(logic [71:0] request, logic [75:0] result);
      logic [1:0]    opcode;
      line_address_t logical;
      line_address_t physical;
      line_address_t expected;
      logic [31:0]   result_stripe;

      opcode = request[65:64];
      logical = request[45:6];
      result_stripe = result[45:14];
      physical = {result_stripe, result[13:6]};

      // Pass-through fields
      if (result[71:46] !== request[71:46] || result[13:0] !== request[13:0]) begin
        error($sformatf("east request for %s changed opcode, tag, host or offset: in %h out %h",
                        line_text(logical), request, result));
      end

      // The one request between the two writes of a move, or the host write
      // that makes a forced move
      if (half_valid) begin
        line_address_t owner_target;
        owner_target = owner(half_target);
        if (logical == owner_target && opcode == HOST_WRITE &&
            physical[7:0] == half_target[7:0] && physical[39:8] != half_target[39:8] &&
            (!half_partner_known || physical == half_partner) && half_cycle == cycle) begin
          int recopies;
          recopies = reads_of(half_target) + reads_of(physical) - 2;
          if (recopies < recopy_limit) begin
            error($sformatf("forced move of %s after %0d recopies, RECOPY_LIMIT is %0d",
                            line_text(logical), recopies, recopy_limit));
          end
          half_valid = 1'b0;
          complete_move(half_target, physical, half_sequence, 0, cycle, 1'b1);
        end else begin
          half_between.push_back(logical);
          if (logical == owner_target || (half_partner_known && logical == owner(half_partner))) begin
            error($sformatf("request for %s left the east port between the two writes of its move",
                            line_text(logical)));
          end
        end
      end

      // Route
      expected = place(logical);
      if (physical !== expected) begin
        error($sformatf("request for %s (opcode %0d) went to %s, the mapping gives %s",
                        line_text(logical), opcode, line_text(physical), line_text(expected)));
      end
      if (result[74:72] !== result_stripe[2:0]) begin
        error($sformatf("request for %s: channel %0d, physical stripe %h",
                        line_text(logical), result[74:72], result_stripe));
      end
      if (result[75] !== (result_stripe != logical[39:8])) begin
        error($sformatf("request for %s to %h: swapped flag %b", line_text(logical),
                        result_stripe, result[75]));
      end

      // Data
      if (opcode != HOST_WRITE) check_content(physical, logical);
      if (opcode == HOST_READ) begin
        host_reads++;
      end else begin
        int unsigned version;
        version = latest.exists(logical) ? latest[logical] + 1 : 1;
        latest[logical] = version;
        contents[physical] = make_token(logical, version);
        if (pending.exists(physical)) pending.delete(physical);
        host_writes++;
      end
    endfunction

    function void check_content(line_address_t physical, line_address_t logical);
      if (pending.exists(physical)) begin
        deferred_check_t check;
        check.sequence_number = pending[physical];
        check.logical = logical;
        check.expected = current(logical);
        check.cycle = cycle;
        deferred.push_back(check);
      end else if (content(physical) != current(logical)) begin
        report_mismatch(logical, physical, content(physical), current(logical), cycle);
      end
    endfunction

    function void report_mismatch(line_address_t logical, line_address_t physical,
                                  token_t found, token_t expected, int when);
      if (loss_allowed && token_line(found) != logical) begin
        lost_reads++;
        return;
      end
      error($sformatf("host access to %s in cycle %0d found %s at %s, expected %s",
                      line_text(logical), when, token_text(found), line_text(physical),
                      token_text(expected)));
    endfunction

    // Every logical line's latest data must be where the mapping puts it.
    // Returns the number of lines checked.
    function int check_memory();
      int checked;
      checked = 0;
      foreach (latest[logical]) begin
        check_line(logical);
        checked++;
      end
      foreach (partner[stripe]) begin
        for (int line = 0; line < LINES; line++) begin
          if (!latest.exists({stripe, 8'(line)})) begin
            check_line({stripe, 8'(line)});
            checked++;
          end
        end
      end
      return checked;
    endfunction

    function void check_line(line_address_t logical);
      line_address_t physical;
      physical = place(logical);
      if (pending.exists(physical)) begin
        error($sformatf("line %s still waits for swap data at the end", line_text(logical)));
      end else if (content(physical) != current(logical)) begin
        if (loss_allowed && token_line(content(physical)) != logical) return;
        error($sformatf("final memory: %s holds %s, expected %s of %s", line_text(physical),
                        token_text(content(physical)), token_text(current(logical)),
                        line_text(logical)));
      end
    endfunction

    function bit quiet();
      return !half_valid && beat_order.size() == 0 && active_episodes.size() == 0;
    endfunction

  endclass

  // Count-min sketch. The specification leaves the row hashes to the
  // design, so the XOR folds below copy the multiplier, offset and seed of
  // the design's four hash instances. Key bit i of row r flips index bit
  // ((multiplier * i + offset) mod 34) mod 10.
  localparam int SKETCH_ROWS = 4;
  localparam int SKETCH_COUNTERS = 1024;
  localparam int SKETCH_MAXIMUM = 65535;
  localparam int HASH_MULTIPLIER [SKETCH_ROWS] = '{31, 15, 5, 25};
  localparam int HASH_OFFSET [SKETCH_ROWS] = '{16, 17, 11, 25};
  localparam logic [9:0] HASH_SEED [SKETCH_ROWS] = '{10'h2B5, 10'h0D3, 10'h36A, 10'h19C};

  typedef logic [33:0] sketch_key_t;

  function automatic sketch_key_t sketch_key(logic [1:0] host, logic [31:0] stripe);
    return {host, stripe};
  endfunction

  function automatic int sketch_index(int row, sketch_key_t key);
    logic [9:0] index;
    index = HASH_SEED[row];
    for (int i = 0; i < 34; i++) begin
      if (key[i]) index[((HASH_MULTIPLIER[row] * i + HASH_OFFSET[row]) % 34) % 10] ^= 1'b1;
    end
    return int'(index);
  endfunction

  class sketch_reference;

    int unsigned counters [SKETCH_ROWS][SKETCH_COUNTERS];
    int unsigned last_estimate [sketch_key_t];
    int unsigned samples;

    function new();
      clear();
    endfunction

    function void clear();
      for (int row = 0; row < SKETCH_ROWS; row++) begin
        for (int index = 0; index < SKETCH_COUNTERS; index++) counters[row][index] = 0;
      end
      last_estimate.delete();
      samples = 0;
    endfunction

    function int unsigned probe(sketch_key_t key);
      int unsigned least;
      least = counters[0][sketch_index(0, key)];
      for (int row = 1; row < SKETCH_ROWS; row++) begin
        if (counters[row][sketch_index(row, key)] < least) least = counters[row][sketch_index(row, key)];
      end
      return least;
    endfunction

    // Conservative update: only the counters at the minimum move
    function int unsigned sample(sketch_key_t key);
      int unsigned least;
      int unsigned estimate;
      least = probe(key);
      estimate = (least == SKETCH_MAXIMUM) ? SKETCH_MAXIMUM : least + 1;
      for (int row = 0; row < SKETCH_ROWS; row++) begin
        if (counters[row][sketch_index(row, key)] == least) counters[row][sketch_index(row, key)] = estimate;
      end
      last_estimate[key] = estimate;
      samples++;
      return estimate;
    endfunction

    // The halving walk of an epoch end, once it has passed every word
    function void halve();
      for (int row = 0; row < SKETCH_ROWS; row++) begin
        for (int index = 0; index < SKETCH_COUNTERS; index++) counters[row][index] >>= 1;
      end
    endfunction

    function int unsigned figure(logic [31:0] stripe);
      int unsigned sum;
      sum = 0;
      for (int host = 0; host < 4; host++) sum += probe(sketch_key(2'(host), stripe));
      return sum;
    endfunction

    function bit share_cell(sketch_key_t first, sketch_key_t second);
      for (int row = 0; row < SKETCH_ROWS; row++) begin
        if (sketch_index(row, first) == sketch_index(row, second)) return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit stripe_shares_cell(logic [31:0] stripe, sketch_key_t other);
      for (int host = 0; host < 4; host++) begin
        if (share_cell(sketch_key(2'(host), stripe), other)) return 1'b1;
      end
      return 1'b0;
    endfunction

  endclass

endpackage
