// Reference model of the egress words for the kps_top scoreboard
package kps_tb_model;

  class kps_model;

    int          lanes;
    int          limit;
    logic [31:0] tag_base;
    logic [31:0] group_number;
    logic [63:0] words[$];

    // records of the open group
    int          record_count;
    byte unsigned keys[64][64];
    int          key_lengths[64];
    bit          key_truncated[64];

    // open record, its length counted past the limit too
    bit          record_open;
    int          record_length;

    // bank of slot 0 of each lane's next block, as the lane counts it
    int          bank_offsets[];

    function new(int lane_count);
      lanes = lane_count;
      bank_offsets = new[lanes];
      reset();
    endfunction

    function void reset();
      limit = 64;
      tag_base = '0;
      group_number = '0;
      record_count = 0;
      record_open = 1'b0;
      record_length = 0;
      words.delete();
      foreach (bank_offsets[lane]) bank_offsets[lane] = 0;
    endfunction

    function void push_beat(logic [255:0] data, logic [31:0] keep, logic [8:0] user, logic last);
      if (user[8]) begin
        end_record();
        close_group();
        limit = int'(data[5:0]) + 1;
        tag_base = data[63:32];
        group_number = '0;
        return;
      end

      for (int chunk = 0; chunk < 8; chunk++) begin
        int count;
        count = $countones(keep[4*chunk+:4]);
        if (count == 0) begin
          end_record();
          continue;
        end
        if (user[chunk]) begin
          end_record();
          record_open = 1'b1;
          record_length = 0;
        end else if (!record_open) begin
          continue;
        end
        for (int index = 0; index < count; index++) begin
          if (record_length < limit) keys[record_count][record_length] = data[32*chunk+8*index+:8];
          record_length++;
        end
        if (count < 4) end_record();
      end

      if (last) begin
        end_record();
        close_group();
      end
    endfunction

    function void end_record();
      if (!record_open) return;
      key_lengths[record_count] = record_length < limit ? record_length : limit;
      key_truncated[record_count] = record_length > limit;
      record_open = 1'b0;
      record_count++;
      if (record_count == 8 * lanes) close_group();
    endfunction

    // record a orders before record b
    function bit less(int a, int b);
      int length;
      length = key_lengths[a] < key_lengths[b] ? key_lengths[a] : key_lengths[b];
      for (int index = 0; index < length; index++) begin
        if (keys[a][index] != keys[b][index]) return keys[a][index] < keys[b][index];
      end
      return key_lengths[a] < key_lengths[b];
    endfunction

    function void close_group();
      if (record_count == 0) return;
      for (int lane = 0; lane < lanes && lane < record_count; lane++) begin
        int          order[8];
        int          count;
        bit          truncated;
        logic [63:0] word;

        count = 0;
        truncated = 1'b0;
        for (int slot = 0; slot < 8; slot++) begin
          order[slot] = slot;
          if (slot * lanes + lane < record_count) begin
            count++;
            truncated |= key_truncated[slot * lanes + lane];
          end
        end

        // insertion sort keeps equal keys in slot order
        for (int position = 1; position < count; position++) begin
          int slot;
          int place;
          slot = order[position];
          place = position;
          while (place > 0 && less(slot * lanes + lane, order[place-1] * lanes + lane)) begin
            order[place] = order[place-1];
            place--;
          end
          order[place] = slot;
        end

        word = '0;
        for (int position = 0; position < 8; position++) word[3*position+:3] = 3'(order[position]);
        word[27:24] = 4'(count);
        word[28] = truncated;
        word[63:32] = tag_base + 32'(lanes) * group_number + 32'(lane);
        words.push_back(word);
        bank_offsets[lane] = (bank_offsets[lane] + (count == 8 ? 3 : count)) % 8;
      end
      group_number++;
      record_count = 0;
    endfunction

  endclass

endpackage
