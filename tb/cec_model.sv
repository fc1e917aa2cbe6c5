// Coded exposure controller reference model

`timescale 1ns / 1ps

package cec_model_pkg;

  localparam int COLS = 640;
  localparam int WORDS = COLS / 64;
  localparam int LANES = 4;
  localparam int ENTRIES = 256;
  localparam int GROUPS = 768;
  localparam int LINK_LIMIT = 8;

  localparam int KIND_NULL = 0;
  localparam int KIND_DICTIONARY = 1;
  localparam int KIND_FILL = 2;
  localparam int KIND_RECIPE = 3;
  localparam int KIND_SCHEDULE = 4;

  localparam int ERR_RECORD = 0;
  localparam int ERR_LINK = 1;
  localparam int ERR_UNDERRUN = 2;
  localparam int ERR_SYNC = 3;
  localparam int ERR_TAG_DROP = 4;

  typedef enum int {
    BEAT_HEADER,
    BEAT_PAYLOAD,
    BEAT_FAULT,
    BEAT_DISCARD
  } beat_role_e;

  typedef enum int {
    STROBE_IGNORED,
    STROBE_SENT,
    STROBE_UNDERRUN,
    STROBE_SYNC_ERROR
  } strobe_outcome_e;

  typedef enum int {
    LOADER_HEADER,
    LOADER_PAYLOAD,
    LOADER_DISCARD
  } loader_state_e;

  // Record header
  function automatic bit [63:0] record_header(int kind, int lanes, int start, int count);
    bit [63:0] header;
    header = '0;
    header[3:0] = kind[3:0];
    header[7:4] = lanes[3:0];
    header[15:8] = start[7:0];
    header[24:16] = count[8:0];
    return header;
  endfunction

  // Recipe word 1
  function automatic bit [63:0] recipe_word1(bit [47:0] rotates, int next, bit link, bit last);
    bit [63:0] word;
    word = '0;
    word[47:0] = rotates;
    word[55:48] = next[7:0];
    word[56] = link;
    word[57] = last;
    return word;
  endfunction

  // Schedule entry
  function automatic bit [63:0] schedule_word(int base0, int base1, int base2, int base3, int next, int user);
    bit [63:0] word;
    word = '0;
    word[7:0] = base0[7:0];
    word[15:8] = base1[7:0];
    word[23:16] = base2[7:0];
    word[31:24] = base3[7:0];
    word[39:32] = next[7:0];
    word[41:40] = user[1:0];
    return word;
  endfunction

  function automatic bit [63:0] rotate_left(bit [63:0] value, int amount);
    if (amount == 0)
      return value;
    return (value << amount) | (value >> (64 - amount));
  endfunction

  // Advance the scrambler by one word
  function automatic bit [63:0] scrambler_advance(bit [63:0] state);
    for (int step = 0; step < 64; step++)
      state = {state[62:0], state[63] ^ state[62] ^ state[60] ^ state[59]};
    return state;
  endfunction

  // One decoded group
  class cec_group;
    int group;
    int subframe;
    int entry;
    bit [63:0] entry_word;
    bit entry_known;
    bit [1:0] user;
    int start_recipe [LANES];
    bit start_known [LANES];
    bit last [LANES];
    bit last_known [LANES];
    bit [63:0] words [LANES][WORDS];
    bit link_error [LANES];
    bit known [LANES];
    int links [LANES];

    function new();
      group = 0;
      subframe = 0;
      entry = 0;
      entry_word = '0;
      entry_known = 0;
      user = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        start_recipe[lane] = 0;
        start_known[lane] = 0;
        last[lane] = 0;
        last_known[lane] = 0;
        link_error[lane] = 0;
        known[lane] = 0;
        links[lane] = 0;
        for (int word = 0; word < WORDS; word++)
          words[lane][word] = '0;
      end
    endfunction

    // Build a tag without its time field
    function bit [63:0] tag_word(int lane);
      bit [63:0] tag;
      int row;
      tag = '0;
      row = 4 * group + lane;
      tag[51:40] = row[11:0];
      tag[59:52] = subframe[7:0];
      tag[61:60] = user;
      tag[62] = link_error[lane];
      tag[63] = (group == 0);
      return tag;
    endfunction
  endclass

  class cec_model;

    // Store
    bit [63:0] dictionary [LANES][ENTRIES];
    bit dictionary_known [LANES][ENTRIES];
    bit [63:0] recipe [LANES][ENTRIES][3];
    bit recipe_known [LANES][ENTRIES][3];
    bit [63:0] schedule [ENTRIES];
    bit schedule_known [ENTRIES];

    // Loader
    loader_state_e loader_state;
    int record_kind;
    int record_lanes;
    int record_start;
    int record_count;
    int record_beats;
    int record_index;

    // Counters and error bits
    int rec_errors;
    int link_errors;
    int underruns;
    int sync_errors;
    int tag_drops;
    bit [31:0] groups_sent;
    bit [4:0] err;

    // Sequencer
    bit enabled;
    bit waiting;
    int subframe;
    int current_entry;
    bit [63:0] current_word;
    bit current_known;
    int next_entry;
    bit [63:0] next_word;
    bit next_known;
    cec_group pending;
    longint trigger_cycle;
    int trigger_need;

    function new();
      for (int lane = 0; lane < LANES; lane++) begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
          dictionary[lane][entry] = '0;
          dictionary_known[lane][entry] = 0;
          for (int word = 0; word < 3; word++) begin
            recipe[lane][entry][word] = '0;
            recipe_known[lane][entry][word] = 0;
          end
        end
      end
      for (int entry = 0; entry < ENTRIES; entry++) begin
        schedule[entry] = '0;
        schedule_known[entry] = 0;
      end
      record_kind = 0;
      record_lanes = 0;
      record_start = 0;
      record_count = 0;
      record_beats = 0;
      record_index = 0;
      err = '0;
      clear_counters();
      core_reset();
    endfunction

    // Apply a core reset
    function void core_reset();
      loader_state = LOADER_DISCARD;
      clear_counters();
      err = '0;
      enabled = 0;
      waiting = 0;
      pending = null;
      subframe = -1;
      trigger_cycle = 0;
      trigger_need = 0;
    endfunction

    function void clear_counters();
      rec_errors = 0;
      link_errors = 0;
      underruns = 0;
      sync_errors = 0;
      tag_drops = 0;
      groups_sent = '0;
    endfunction

    function void clear_err(bit [4:0] bits);
      err = err & ~bits;
    endfunction

    // Count groups that lost one or more tags, once each, whatever the number of tags lost
    function void groups_dropped(int groups);
      if (groups <= 0)
        return;
      tag_drops = (tag_drops + groups > 16'hFFFF) ? 16'hFFFF : tag_drops + groups;
      err[ERR_TAG_DROP] = 1;
    endfunction

    function int payload_beats(int kind, int count);
      case (kind)
        KIND_NULL: return 0;
        KIND_DICTIONARY: return count;
        KIND_FILL: return 1;
        KIND_RECIPE: return 3 * count;
        default: return count;
      endcase
    endfunction

    // Report the role that the next accepted beat will have
    function beat_role_e next_role();
      case (loader_state)
        LOADER_HEADER: return BEAT_HEADER;
        LOADER_DISCARD: return BEAT_DISCARD;
        default: return BEAT_PAYLOAD;
      endcase
    endfunction

    function void record_error();
      if (rec_errors < 16'hFFFF)
        rec_errors++;
      err[ERR_RECORD] = 1;
    endfunction

    // Process one beat accepted on the mask stream
    function beat_role_e accept_beat(bit [63:0] data, bit last);
      case (loader_state)
        LOADER_DISCARD: begin
          if (last)
            loader_state = LOADER_HEADER;
          return BEAT_DISCARD;
        end
        LOADER_HEADER: begin
          accept_header(data, last);
          return BEAT_HEADER;
        end
        default: return accept_payload(data, last);
      endcase
    endfunction

    function void accept_header(bit [63:0] data, bit last);
      record_kind = int'(data[3:0]);
      record_lanes = int'(data[7:4]);
      record_start = int'(data[15:8]);
      record_count = int'(data[24:16]);

      // Reject unknown kinds and bad ranges
      if (record_kind > KIND_SCHEDULE || record_count == 0 || record_start + record_count > ENTRIES) begin
        record_error();
        loader_state = last ? LOADER_HEADER : LOADER_DISCARD;
        return;
      end

      // Check the end of record against the length
      record_beats = payload_beats(record_kind, record_count);
      record_index = 0;
      if (record_beats == 0) begin
        if (!last) begin
          record_error();
          loader_state = LOADER_DISCARD;
        end
        return;
      end
      if (last) begin
        record_error();
        return;
      end
      loader_state = LOADER_PAYLOAD;
    endfunction

    function beat_role_e accept_payload(bit [63:0] data, bit last);
      bit final_beat;
      final_beat = (record_index == record_beats - 1);

      // A fault beat may or may not be written, so its targets become unknown unless it repeats them
      if (last != final_beat) begin
        record_error();
        store_write(data, 1);
        loader_state = last ? LOADER_HEADER : LOADER_DISCARD;
        return BEAT_FAULT;
      end

      store_write(data, 0);
      record_index++;
      if (final_beat)
        loader_state = LOADER_HEADER;
      return BEAT_PAYLOAD;
    endfunction

    function void write_dictionary(int entry, bit [63:0] data, bit fault);
      for (int lane = 0; lane < LANES; lane++) begin
        if (fault) begin
          if (dictionary[lane][entry] != data)
            dictionary_known[lane][entry] = 0;
        end else begin
          dictionary[lane][entry] = data;
          dictionary_known[lane][entry] = 1;
        end
      end
    endfunction

    function void store_write(bit [63:0] data, bit fault);
      int address;
      int word;
      case (record_kind)
        KIND_DICTIONARY: write_dictionary(record_start + record_index, data, fault);
        KIND_FILL: begin
          for (int entry = record_start; entry < record_start + record_count; entry++)
            write_dictionary(entry, data, fault);
        end
        KIND_RECIPE: begin
          address = record_start + record_index / 3;
          word = record_index % 3;
          for (int lane = 0; lane < LANES; lane++) begin
            if (record_lanes[lane]) begin
              if (fault) begin
                if (recipe[lane][address][word] != data)
                  recipe_known[lane][address][word] = 0;
              end else begin
                recipe[lane][address][word] = data;
                recipe_known[lane][address][word] = 1;
              end
            end
          end
        end
        default: begin
          address = record_start + record_index;
          if (fault) begin
            if (schedule[address] != data)
              schedule_known[address] = 0;
          end else begin
            schedule[address] = data;
            schedule_known[address] = 1;
          end
        end
      endcase
    endfunction

    // Decode one row: link walk, rotate, scramble
    function void decode_lane(cec_group result, int lane);
      int address;
      bit known;
      bit [63:0] index_word;
      bit [63:0] rotate_word;
      bit [63:0] state;
      int slot;
      int index;
      int amount;

      address = result.start_recipe[lane];
      known = result.start_known[lane] && recipe_known[lane][address][1];
      result.last[lane] = recipe[lane][address][1][57];
      result.last_known[lane] = known;
      result.link_error[lane] = 0;
      result.links[lane] = 0;

      // Follow links, at most eight
      for (int step = 0; step <= LINK_LIMIT; step++) begin
        known = known && recipe_known[lane][address][1];
        if (!recipe[lane][address][1][56])
          break;
        if (step == LINK_LIMIT) begin
          result.link_error[lane] = 1;
          break;
        end
        address = int'(recipe[lane][address][1][55:48]);
        result.links[lane] = step + 1;
      end

      // Send a link error row as zeros
      if (result.link_error[lane]) begin
        for (int word = 0; word < WORDS; word++)
          result.words[lane][word] = '0;
        result.known[lane] = known;
        return;
      end

      // Build the words
      known = known && recipe_known[lane][address][0] && recipe_known[lane][address][2];
      index_word = recipe[lane][address][0];
      rotate_word = recipe[lane][address][1];
      state = recipe[lane][address][2];
      for (int word = 0; word < WORDS; word++) begin
        slot = word % 8;
        index = int'(index_word[8 * slot +: 8]);
        amount = int'(rotate_word[6 * slot +: 6]);
        known = known && dictionary_known[lane][index];
        result.words[lane][word] = rotate_left(dictionary[lane][index], amount) ^ state;
        state = scrambler_advance(state);
      end
      result.known[lane] = known;
    endfunction

    // Decode group 0 of a schedule entry
    function cec_group decode_first(int entry, bit [63:0] word, bit word_known);
      cec_group result;
      result = new();
      result.group = 0;
      result.entry = entry;
      result.entry_word = word;
      result.entry_known = word_known;
      result.user = word[41:40];
      for (int lane = 0; lane < LANES; lane++) begin
        result.start_recipe[lane] = int'(word[8 * lane +: 8]);
        result.start_known[lane] = word_known;
        decode_lane(result, lane);
      end
      return result;
    endfunction

    // Decode the group after a given one in the same subframe
    function cec_group decode_following(cec_group previous);
      cec_group result;
      int base;
      if (previous.group == GROUPS - 1)
        return decode_first(next_entry, next_word, next_known);
      result = new();
      result.group = previous.group + 1;
      result.entry = current_entry;
      result.entry_word = current_word;
      result.entry_known = current_known;
      result.user = current_word[41:40];
      for (int lane = 0; lane < LANES; lane++) begin
        base = int'(current_word[8 * lane +: 8]);
        if (previous.last[lane]) begin
          result.start_recipe[lane] = base;
          result.start_known[lane] = current_known && previous.last_known[lane];
        end else begin
          result.start_recipe[lane] = (previous.start_recipe[lane] + 1) % ENTRIES;
          result.start_known[lane] = previous.last_known[lane];
        end
        decode_lane(result, lane);
      end
      return result;
    endfunction

    function void read_next_entry();
      next_entry = int'(current_word[39:32]);
      next_word = schedule[next_entry];
      next_known = current_known && schedule_known[next_entry];
    endfunction

    function void trigger(longint cycle, int need);
      trigger_cycle = cycle;
      trigger_need = need;
    endfunction

    // Enable: read entry 0 and decode its group 0
    function void enable_controller(longint cycle);
      enabled = 1;
      waiting = 1;
      subframe = -1;
      next_entry = 0;
      next_word = schedule[0];
      next_known = schedule_known[0];
      pending = decode_first(next_entry, next_word, next_known);
      trigger(cycle, 200);
    endfunction

    function void disable_controller();
      enabled = 0;
      waiting = 0;
      pending = null;
    endfunction

    // Apply one strobe; underrun tells that the pending group is not yet decoded
    function strobe_outcome_e strobe(bit sof, bit underrun, longint cycle, output cec_group sent);
      sent = null;
      if (!enabled)
        return STROBE_IGNORED;

      // Waiting for tg_sof
      if (waiting) begin
        if (!sof)
          return STROBE_IGNORED;
        waiting = 0;
        if (underrun)
          return skip_pending(cycle);
        return send_pending(cycle, sent);
      end

      // tg_sof with a group other than 0 pending
      if (sof && pending.group != 0) begin
        sync_error();
        read_next_entry();
        pending = decode_first(next_entry, next_word, next_known);
        waiting = 1;
        trigger(cycle, 96);
        return STROBE_SYNC_ERROR;
      end

      // Group 0 pending after group 767 without tg_sof
      if (!sof && pending.group == 0) begin
        sync_error();
        waiting = 1;
        return STROBE_SYNC_ERROR;
      end

      // Pending group not decoded
      if (underrun)
        return skip_pending(cycle);

      return send_pending(cycle, sent);
    endfunction

    // Count an underrun; the next strobe sends the group after the skipped one
    function strobe_outcome_e skip_pending(longint cycle);
      if (underruns < 16'hFFFF)
        underruns++;
      err[ERR_UNDERRUN] = 1;
      if (pending.group == 0)
        start_subframe(pending);
      pending = decode_following(pending);
      trigger(cycle, 96);
      return STROBE_UNDERRUN;
    endfunction

    // Start a subframe at the tg_sof of its group 0, sent or not
    function void start_subframe(cec_group first);
      subframe = (subframe + 1) % 256;
      current_entry = first.entry;
      current_word = first.entry_word;
      current_known = first.entry_known;
      read_next_entry();
    endfunction

    function void sync_error();
      if (sync_errors < 16'hFFFF)
        sync_errors++;
      err[ERR_SYNC] = 1;
    endfunction

    function strobe_outcome_e send_pending(longint cycle, output cec_group sent);
      sent = pending;

      // Start a subframe with group 0
      if (sent.group == 0)
        start_subframe(sent);
      sent.subframe = subframe;

      // Count the group and its zero rows
      groups_sent = groups_sent + 1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (sent.link_error[lane]) begin
          if (link_errors < 16'hFFFF)
            link_errors++;
          err[ERR_LINK] = 1;
        end
      end

      pending = decode_following(sent);
      trigger(cycle, 48);
      return STROBE_SENT;
    endfunction

  endclass

endpackage
