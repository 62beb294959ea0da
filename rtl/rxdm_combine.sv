// Robust-mode combiner. Each cycle the soft bits of one carrier pair get their bit position, copy
// and sum index, and are added into the open sum word held in registers. A word goes to a
// read-modify-write pipeline on the symbol's ping-pong buffer when the bit stream leaves it, while
// the last partial word of every copy (the tail) is summed in registers and written once per
// symbol. After a symbol's last write its buffer is drained in bit order into the packer, four
// clamped sums a cycle, and drain_done releases the buffer to the input stage.
module rxdm_combine #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // lane outputs
  input  logic        in_valid0,
  input  logic        in_valid1,
  input  logic [71:0] in_soft0,
  input  logic [71:0] in_soft1,
  input  logic [3:0]  in_count0,
  input  logic [3:0]  in_count1,
  input  logic        in_symbol_last,
  input  logic        in_frame_last,
  input  logic [1:0]  in_robust,
  input  logic [11:0] in_robust_length,
  input  logic        in_buffer,

  // buffer release
  output logic [1:0]  drain_done,

  // drained sums to the packer
  input  logic        drain_ok,
  output logic        drain_issue,
  output logic        drain_valid,
  output logic [23:0] drain_values,
  output logic [2:0]  drain_count,
  output logic        drain_frame_last,

  // robust buffer 0
  output logic        buffer0_read_enable,
  output logic [8:0]  buffer0_read_address,
  input  logic [31:0] buffer0_read_data,
  output logic        buffer0_write_enable,
  output logic [8:0]  buffer0_write_address,
  output logic [31:0] buffer0_write_data,
  output logic [31:0] buffer0_write_mask,

  // robust buffer 1
  output logic        buffer1_read_enable,
  output logic [8:0]  buffer1_read_address,
  input  logic [31:0] buffer1_read_data,
  output logic        buffer1_write_enable,
  output logic [8:0]  buffer1_write_address,
  output logic [31:0] buffer1_write_data,
  output logic [31:0] buffer1_write_mask
);

  function automatic logic [7:0] saturate(input logic signed [8:0] value);
    if (value > 9'sd127) begin
      saturate = 8'sd127;
    end else if (value < -9'sd127) begin
      saturate = -8'sd127;
    end else begin
      saturate = value[7:0];
    end
  endfunction

  function automatic logic [7:0] extend(input logic [5:0] value);
    extend = {{2{value[5]}}, value};
  endfunction

  function automatic logic [5:0] clamp(input logic [7:0] value);
    if ($signed(value) > 8'sd31) begin
      clamp = 6'sd31;
    end else if ($signed(value) < -8'sd31) begin
      clamp = -6'sd31;
    end else begin
      clamp = value[5:0];
    end
  endfunction

  function automatic logic [2:0] copy_count(input logic [1:0] code);
    case (code)
      2'd1: copy_count = 3'd2;
      2'd2: copy_count = 3'd4;
      default: copy_count = 3'd5;
    endcase
  endfunction

  // position of a bit when the copy length is below four: {copy steps, sum index}
  function automatic logic [4:0] short_position(input logic [1:0] length, input logic [2:0] sum);
    case (length)
      2'd1: short_position = {sum, 2'd0};
      2'd2: short_position = {1'b0, sum[2:1], 1'b0, sum[0]};
      default: begin
        case (sum)
          3'd0: short_position = {3'd0, 2'd0};
          3'd1: short_position = {3'd0, 2'd1};
          3'd2: short_position = {3'd0, 2'd2};
          3'd3: short_position = {3'd1, 2'd0};
          3'd4: short_position = {3'd1, 2'd1};
          3'd5: short_position = {3'd1, 2'd2};
          default: short_position = {3'd2, 2'd0};
        endcase
      end
    endcase
  endfunction

  logic gated_clk;
  logic clock_enable;
  logic busy;

  // pair assembly
  logic        pair_valid;
  logic [11:0] pair_bits0;
  logic [11:0] pair_bits1;
  logic        pair_used0;
  logic        pair_used1;
  logic        wake;

  generate
    if (LANES == 1) begin : g_single_lane
      logic        second_carrier;
      logic [11:0] held_bits;
      logic        held_used;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          second_carrier <= 1'b0;
        end else if (in_valid0) begin
          second_carrier <= ~second_carrier;
        end
      end

      always_ff @(posedge gated_clk) begin
        if (in_valid0 && !second_carrier) begin
          held_bits <= in_soft0[11:0];
          held_used <= in_count0 != 4'd0;
        end
      end

      assign pair_valid = in_valid0 & second_carrier;
      assign pair_bits0 = held_bits;
      assign pair_used0 = held_used;
      assign pair_bits1 = in_soft0[11:0];
      assign pair_used1 = in_count0 != 4'd0;
      assign wake = in_valid0;
    end else begin : g_two_lanes
      assign pair_valid = in_valid0 | in_valid1;
      assign pair_bits0 = in_soft0[11:0];
      assign pair_used0 = in_valid0 & (in_count0 != 4'd0);
      assign pair_bits1 = in_soft1[11:0];
      assign pair_used1 = in_valid1 & (in_count1 != 4'd0);
      assign wake = pair_valid & (in_robust != 2'd0);
    end
  endgenerate

  // The gate stays open during reset, so that every register behind it takes its reset value
  // even when the reset has no falling edge, as in a simulation that starts in reset.
  assign clock_enable = wake | busy | ~rst_n;

  rxdm_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // input register
  logic        robust_step;
  logic        input_valid;
  logic [23:0] input_values;
  logic [2:0]  input_count;
  logic        input_symbol_last;
  logic        input_frame_last;
  logic        input_buffer;
  logic [11:0] length;
  logic [2:0]  copies;
  logic        short_length;
  logic        length_near;
  logic        single_word;

  assign robust_step = pair_valid & (in_robust != 2'd0);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      length <= 12'd0;
      copies <= 3'd0;
      short_length <= 1'b1;
      length_near <= 1'b1;
      single_word <= 1'b0;
    end else begin
      input_valid <= robust_step;
      if (robust_step) begin
        length <= in_robust_length;
        copies <= copy_count(in_robust);
        short_length <= in_robust_length[11:2] == 10'd0;
        length_near <= in_robust_length[11:3] == 9'd0;
        single_word <= in_robust_length[11:2] == 10'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    input_values <= pair_used0 ? {pair_bits1, pair_bits0} : {pair_bits1, pair_bits1};
    input_count <= {pair_used0 & pair_used1, pair_used0 ^ pair_used1, 1'b0};
    input_symbol_last <= in_symbol_last;
    input_frame_last <= in_frame_last;
    input_buffer <= in_buffer;
  end

  // bit positions, from the distance to the copy's end
  logic        fresh;
  logic [10:0] position;
  logic [11:0] remaining;
  logic        remaining_near;
  logic [2:0]  position_copy;
  logic [10:0] current_position;
  logic [11:0] current_remaining;
  logic [2:0]  current_copy;
  logic        near_end;
  logic [1:0]  tail_width;
  logic [9:0]  full_words;
  logic [8:0]  next_word;
  logic [4:0]  bit_short [5];
  logic        bit_wrapped [5];
  logic [2:0]  bit_over [5];
  logic [1:0]  bit_lane [5];
  logic [3:0]  bit_copy [5];
  logic [3:0]  present;
  logic [3:0]  tail_bit;
  logic [3:0]  main_bit;
  logic [3:0]  start_bit;
  logic [3:0]  started;

  assign current_position = fresh ? 11'd0 : position;
  assign current_remaining = fresh ? length : remaining;
  assign current_copy = fresh ? 3'd0 : position_copy;
  assign near_end = fresh ? length_near : remaining_near;
  assign tail_width = length[1:0];
  assign full_words = length[11:2];
  assign next_word = current_position[10:2] + 9'd1;

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      bit_short[j] = short_position(length[1:0], {1'b0, current_position[1:0]} + 3'(j));
      bit_wrapped[j] = near_end && (3'(j) >= current_remaining[2:0]);
      bit_over[j] = 3'(j) - current_remaining[2:0];
      if (short_length) begin
        bit_lane[j] = bit_short[j][1:0];
        bit_copy[j] = {1'b0, current_copy} + {1'b0, bit_short[j][4:2]};
      end else if (bit_wrapped[j]) begin
        bit_lane[j] = bit_over[j][1:0];
        bit_copy[j] = {1'b0, current_copy} + 4'd1;
      end else begin
        bit_lane[j] = current_position[1:0] + 2'(j);
        bit_copy[j] = {1'b0, current_copy};
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      present[j] = (3'(j) < input_count) && (bit_copy[j] < {1'b0, copies}) && (length != 12'd0);
      tail_bit[j] = present[j] && (short_length || (!bit_wrapped[j] && near_end && (tail_width != 2'd0)
                    && (3'(j) + {1'b0, tail_width} >= current_remaining[2:0])));
      main_bit[j] = present[j] && !tail_bit[j];
      start_bit[j] = main_bit[j] && (bit_lane[j] == 2'd0) && (!single_word || (bit_copy[j] == 4'd0));
    end
    for (int j = 0; j < 4; j++) begin
      started[j] = |(start_bit & 4'((2 << j) - 1));
    end
  end

  // next state after the 0, 2 or 4 bits of this step
  logic [2:0]  step_bits;
  logic [10:0] next_position;
  logic [11:0] next_remaining;
  logic [3:0]  next_copy;

  assign step_bits = input_count;

  always_comb begin
    if (short_length) begin
      next_position = {9'd0, bit_short[step_bits][1:0]};
      next_remaining = current_remaining;
    end else if (bit_wrapped[step_bits]) begin
      next_position = {8'd0, bit_over[step_bits]};
      next_remaining = length - {9'd0, bit_over[step_bits]};
    end else begin
      next_position = current_position + {8'd0, step_bits};
      next_remaining = current_remaining - {9'd0, step_bits};
    end
    next_copy = bit_copy[step_bits];
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b1;
      position <= 11'd0;
      remaining <= 12'd0;
      remaining_near <= 1'b0;
      position_copy <= 3'd0;
    end else if (input_valid) begin
      fresh <= input_symbol_last;
      position <= next_position;
      remaining <= next_remaining;
      remaining_near <= next_remaining[11:3] == 9'd0;
      position_copy <= (next_copy > {1'b0, copies}) ? copies : next_copy[2:0];
    end
  end

  // main bits by sum lane, tail bits by tail lane
  logic [3:0]  lane_valid;
  logic [1:0]  lane_index [4];
  logic [3:0]  lane_fresh;
  logic [8:0]  start_word;
  logic        start_init;
  logic [3:0]  tail_select [3];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_valid[lane] = 1'b0;
      lane_index[lane] = 2'd0;
      lane_fresh[lane] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        if (main_bit[j] && (bit_lane[j] == 2'(lane))) begin
          lane_valid[lane] = 1'b1;
          lane_index[lane] = 2'(j);
          lane_fresh[lane] = started[j];
        end
      end
    end
    start_word = 9'd0;
    start_init = 1'b0;
    for (int j = 0; j < 4; j++) begin
      if (start_bit[j]) begin
        start_init = bit_copy[j] == 4'd0;
        if (bit_wrapped[j]) begin
          start_word = 9'd0;
        end else if (j == 0) begin
          start_word = current_position[10:2];
        end else begin
          start_word = next_word;
        end
      end
    end
    for (int lane = 0; lane < 3; lane++) begin
      for (int j = 0; j < 4; j++) begin
        tail_select[lane][j] = tail_bit[j] && (bit_lane[j] == 2'(lane));
      end
    end
  end

  // merge register
  logic        merge_valid;
  logic [23:0] merge_values;
  logic [3:0]  merge_lane_valid;
  logic [1:0]  merge_lane_index [4];
  logic [3:0]  merge_lane_fresh;
  logic        merge_start;
  logic [8:0]  merge_word;
  logic        merge_init;
  logic [3:0]  merge_tail_select [3];
  logic        merge_symbol_last;
  logic        merge_frame_last;
  logic        merge_buffer;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= input_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    merge_values <= input_values;
    merge_lane_valid <= lane_valid;
    merge_lane_index <= lane_index;
    merge_lane_fresh <= lane_fresh;
    merge_start <= |start_bit;
    merge_word <= start_word;
    merge_init <= start_init;
    merge_tail_select <= tail_select;
    merge_symbol_last <= input_symbol_last;
    merge_frame_last <= input_frame_last;
    merge_buffer <= input_buffer;
  end

  // open word
  logic        open_valid;
  logic [8:0]  open_word;
  logic        open_init;
  logic [3:0]  open_touched;
  logic [7:0]  open_sum [4];
  logic [5:0]  merge_lane_value [4];
  logic [3:0]  kept_touched;
  logic [7:0]  kept_sum [4];
  logic [3:0]  fresh_touched;
  logic [7:0]  fresh_sum [4];
  logic        close_valid;
  logic        next_open_valid;
  logic [8:0]  next_open_word;
  logic        next_open_init;
  logic [3:0]  next_open_touched;
  logic [7:0]  next_open_sum [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      merge_lane_value[lane] = merge_values[6 * merge_lane_index[lane] +: 6];
      kept_touched[lane] = open_touched[lane];
      kept_sum[lane] = open_sum[lane];
      fresh_touched[lane] = merge_lane_valid[lane] & merge_lane_fresh[lane];
      fresh_sum[lane] = extend(merge_lane_value[lane]);
      if (merge_lane_valid[lane] && !merge_lane_fresh[lane]) begin
        kept_touched[lane] = 1'b1;
        if (open_touched[lane]) begin
          kept_sum[lane] = saturate($signed({open_sum[lane][7], open_sum[lane]}) + $signed({{3{merge_lane_value[lane][5]}}, merge_lane_value[lane]}));
        end else begin
          kept_sum[lane] = extend(merge_lane_value[lane]);
        end
      end
    end
  end

  assign close_valid = merge_valid & merge_start & open_valid;

  always_comb begin
    next_open_valid = open_valid;
    next_open_word = open_word;
    next_open_init = open_init;
    next_open_touched = kept_touched;
    next_open_sum = kept_sum;
    if (merge_start) begin
      next_open_valid = 1'b1;
      next_open_word = merge_word;
      next_open_init = merge_init;
      next_open_touched = fresh_touched;
      next_open_sum = fresh_sum;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
    end else if (merge_valid) begin
      open_valid <= next_open_valid & ~merge_symbol_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (merge_valid) begin
      open_word <= next_open_word;
      open_init <= next_open_init;
      open_touched <= next_open_touched;
      open_sum <= next_open_sum;
    end
  end

  // The open word of a finished symbol is handed on in the next cycle. It cannot meet a close
  // there, because no word is open at the start of a symbol.
  logic        flush_load;
  logic        flush_valid;
  logic        flush_buffer;
  logic [8:0]  flush_word;
  logic        flush_init;
  logic [3:0]  flush_touched;
  logic [7:0]  flush_sum [4];

  assign flush_load = merge_valid & merge_symbol_last;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_valid <= 1'b0;
    end else begin
      flush_valid <= flush_load & next_open_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    flush_buffer <= merge_buffer;
    flush_word <= next_open_word;
    flush_init <= next_open_init;
    flush_touched <= next_open_touched;
    flush_sum <= next_open_sum;
  end

  // tails, one per buffer
  logic [7:0]  tail_sum [2][3];
  logic [2:0]  tail_touched [2];
  logic [7:0]  tail_addend [3];
  logic [2:0]  tail_hit;
  logic [1:0]  tail_write;

  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      tail_addend[lane] = 8'd0;
      for (int j = 0; j < 4; j++) begin
        if (merge_tail_select[lane][j]) begin
          tail_addend[lane] = tail_addend[lane] + extend(merge_values[6 * j +: 6]);
        end
      end
      tail_hit[lane] = |merge_tail_select[lane];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_touched[0] <= 3'd0;
      tail_touched[1] <= 3'd0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (tail_write[buffer]) begin
          tail_touched[buffer] <= 3'd0;
        end else if (merge_valid && (merge_buffer == 1'(buffer))) begin
          tail_touched[buffer] <= tail_touched[buffer] | tail_hit;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < 3; lane++) begin
      if (merge_valid && tail_hit[lane]) begin
        if (tail_touched[merge_buffer][lane]) begin
          tail_sum[merge_buffer][lane] <= saturate($signed({tail_sum[merge_buffer][lane][7], tail_sum[merge_buffer][lane]}) + $signed({tail_addend[lane][7], tail_addend[lane]}));
        end else begin
          tail_sum[merge_buffer][lane] <= tail_addend[lane];
        end
      end
    end
  end

  // read-modify-write
  // The read goes out in the cycle in which the word closes, and the sum is written back two
  // cycles later, with the read data.
  logic        update_valid;
  logic        update_buffer;
  logic [8:0]  update_word;
  logic        update_init;
  logic [3:0]  update_touched;
  logic [7:0]  update_sum [4];
  logic        update_forward;
  logic        stage1_valid;
  logic        stage1_buffer;
  logic [8:0]  stage1_word;
  logic        stage1_init;
  logic [3:0]  stage1_touched;
  logic [7:0]  stage1_sum [4];
  logic        stage1_forward;
  logic        stage2_valid;
  logic        stage2_buffer;
  logic [8:0]  stage2_word;
  logic        stage2_init;
  logic [3:0]  stage2_touched;
  logic [7:0]  stage2_sum [4];
  logic        stage2_forward;
  logic [31:0] stage2_forward_data;
  logic [31:0] last_write;
  logic [31:0] stored_word;
  logic [31:0] updated_word;

  assign update_valid = close_valid | flush_valid;
  assign update_buffer = close_valid ? merge_buffer : flush_buffer;
  assign update_word = close_valid ? open_word : flush_word;
  assign update_init = close_valid ? open_init : flush_init;
  assign update_touched = close_valid ? kept_touched : flush_touched;
  assign update_sum = close_valid ? kept_sum : flush_sum;

  // A read does not see the write of its own cycle, so an update takes that word instead when it
  // is the same. Consecutive updates never share a word, because a word only closes when the bit
  // stream moves on to another one.
  assign update_forward = stage2_valid && (stage2_buffer == update_buffer) && (stage2_word == update_word);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= update_valid;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    stage1_buffer <= update_buffer;
    stage1_word <= update_word;
    stage1_init <= update_init;
    stage1_touched <= update_touched;
    stage1_sum <= update_sum;
    stage1_forward <= update_forward;
    stage2_buffer <= stage1_buffer;
    stage2_word <= stage1_word;
    stage2_init <= stage1_init;
    stage2_touched <= stage1_touched;
    stage2_sum <= stage1_sum;
    stage2_forward <= stage1_forward;
    stage2_forward_data <= last_write;
    last_write <= updated_word;
  end

  always_comb begin
    stored_word = stage2_buffer ? buffer1_read_data : buffer0_read_data;
    if (stage2_forward) begin
      stored_word = stage2_forward_data;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (!stage2_touched[lane]) begin
        updated_word[8 * lane +: 8] = stored_word[8 * lane +: 8];
      end else if (stage2_init) begin
        updated_word[8 * lane +: 8] = stage2_sum[lane];
      end else begin
        updated_word[8 * lane +: 8] = saturate($signed({stored_word[8 * lane + 7], stored_word[8 * lane +: 8]}) + $signed({stage2_sum[lane][7], stage2_sum[lane]}));
      end
    end
  end

  // symbols waiting for their drain
  logic [1:0]  pending;
  logic [1:0]  pending_frame_last;
  logic [1:0]  outstanding;
  logic [1:0]  drain_finish;

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      outstanding[buffer] = (flush_valid && (flush_buffer == 1'(buffer)))
                          || (stage1_valid && (stage1_buffer == 1'(buffer)))
                          || (stage2_valid && (stage2_buffer == 1'(buffer)))
                          || (tail_touched[buffer] != 3'd0);
      tail_write[buffer] = pending[buffer] && (tail_touched[buffer] != 3'd0) && !(stage2_valid && (stage2_buffer == 1'(buffer)));
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 2'd0;
      pending_frame_last <= 2'd0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (flush_load && (merge_buffer == 1'(buffer))) begin
          pending[buffer] <= 1'b1;
          pending_frame_last[buffer] <= merge_frame_last;
        end else if (drain_finish[buffer]) begin
          pending[buffer] <= 1'b0;
        end
      end
    end
  end

  // drain, oldest symbol first
  logic        draining;
  logic        drain_buffer;
  logic        drain_next;
  logic [8:0]  drain_word;
  logic [8:0]  last_word;
  logic        drain_empty;
  logic        drain_last;
  logic        drain_read;
  logic        drain_start;

  assign last_word = 9'(full_words - {9'd0, length[1:0] == 2'd0});
  assign drain_empty = length == 12'd0;
  assign drain_last = drain_empty || (drain_word == last_word);
  assign drain_start = !draining && pending[drain_next] && !outstanding[drain_next];
  assign drain_issue = draining && drain_ok && (!drain_empty || pending_frame_last[drain_buffer]);
  assign drain_read = drain_issue && !drain_empty;

  always_comb begin
    drain_finish = 2'd0;
    if (draining && (drain_issue || (drain_empty && !pending_frame_last[drain_buffer])) && drain_last) begin
      drain_finish[drain_buffer] = 1'b1;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      draining <= 1'b0;
      drain_buffer <= 1'b0;
      drain_next <= 1'b0;
      drain_word <= 9'd0;
      drain_done <= 2'd0;
    end else begin
      drain_done <= drain_finish;
      if (drain_start) begin
        draining <= 1'b1;
        drain_buffer <= drain_next;
        drain_word <= 9'd0;
      end else if (drain_finish != 2'd0) begin
        draining <= 1'b0;
      end else if (drain_issue) begin
        drain_word <= drain_word + 9'd1;
      end
      if (flush_load && (!pending[~merge_buffer] || drain_finish[~merge_buffer])) begin
        drain_next <= merge_buffer;
      end else if (drain_finish != 2'd0) begin
        drain_next <= ~drain_buffer;
      end
    end
  end

  // drain read pipeline
  logic        drain1_valid;
  logic        drain1_buffer;
  logic [2:0]  drain1_count;
  logic        drain1_frame_last;
  logic        drain2_valid;
  logic        drain2_buffer;
  logic [2:0]  drain2_count;
  logic        drain2_frame_last;
  logic [31:0] drain_word_data;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain1_valid <= 1'b0;
      drain1_buffer <= 1'b0;
      drain1_count <= 3'd0;
      drain1_frame_last <= 1'b0;
      drain2_valid <= 1'b0;
      drain2_buffer <= 1'b0;
      drain2_count <= 3'd0;
      drain2_frame_last <= 1'b0;
    end else begin
      drain1_valid <= drain_issue;
      drain1_buffer <= drain_buffer;
      drain1_count <= 3'd0;
      if (!drain_empty) begin
        drain1_count <= (drain_last && (length[1:0] != 2'd0)) ? {1'b0, length[1:0]} : 3'd4;
      end
      drain1_frame_last <= drain_last & pending_frame_last[drain_buffer];
      drain2_valid <= drain1_valid;
      drain2_buffer <= drain1_buffer;
      drain2_count <= drain1_count;
      drain2_frame_last <= drain1_frame_last;
    end
  end

  assign drain_word_data = drain2_buffer ? buffer1_read_data : buffer0_read_data;
  assign drain_valid = drain2_valid;
  assign drain_count = drain2_count;
  assign drain_frame_last = drain2_valid & drain2_frame_last;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      drain_values[6 * lane +: 6] = 6'd0;
      if (3'(lane) < drain2_count) begin
        drain_values[6 * lane +: 6] = clamp(drain_word_data[8 * lane +: 8]);
      end
    end
  end

  // buffer ports
  logic [31:0] tail_data [2];
  logic [31:0] tail_mask [2];

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      tail_data[buffer] = {8'd0, tail_sum[buffer][2], tail_sum[buffer][1], tail_sum[buffer][0]};
      tail_mask[buffer] = {8'd0, {8{tail_touched[buffer][2]}}, {8{tail_touched[buffer][1]}}, {8{tail_touched[buffer][0]}}};
    end

    buffer0_read_enable = (update_valid && !update_buffer) || (drain_read && !drain_buffer);
    buffer1_read_enable = (update_valid && update_buffer) || (drain_read && drain_buffer);
    buffer0_read_address = (draining && !drain_buffer) ? drain_word : update_word;
    buffer1_read_address = (draining && drain_buffer) ? drain_word : update_word;

    buffer0_write_enable = (stage2_valid && !stage2_buffer) || tail_write[0];
    buffer1_write_enable = (stage2_valid && stage2_buffer) || tail_write[1];
    buffer0_write_address = (stage2_valid && !stage2_buffer) ? stage2_word : length[10:2];
    buffer1_write_address = (stage2_valid && stage2_buffer) ? stage2_word : length[10:2];
    buffer0_write_data = (stage2_valid && !stage2_buffer) ? updated_word : tail_data[0];
    buffer1_write_data = (stage2_valid && stage2_buffer) ? updated_word : tail_data[1];
    buffer0_write_mask = (stage2_valid && !stage2_buffer) ? 32'hffffffff : tail_mask[0];
    buffer1_write_mask = (stage2_valid && stage2_buffer) ? 32'hffffffff : tail_mask[1];
  end

  assign busy = input_valid | merge_valid | flush_valid | stage1_valid | stage2_valid
              | (pending != 2'd0) | draining | drain1_valid | drain2_valid | (drain_done != 2'd0);

endmodule
