// Packer and output buffer. The soft bits of normal pairs and the drained robust sums are packed
// into 24-value beats, and the newest full beat stays in the accumulator until another value or
// the frame's end arrives, so the frame's last beat always carries sb_last. Beats wait in a buffer
// of two banks, which takes the two beats of a frame end in one cycle, and leave through the sb_*
// registers. Every pair in flight holds a credit for one beat, so the buffer never overflows.
module rxdm_pack #(
  parameter int LANES = 2,
  parameter int DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // lane outputs
  input  logic         in_valid0,
  input  logic         in_valid1,
  input  logic [71:0]  in_soft0,
  input  logic [71:0]  in_soft1,
  input  logic [3:0]   in_count0,
  input  logic [3:0]   in_count1,
  input  logic         in_frame_last,
  input  logic [1:0]   in_robust,

  // credits
  input  logic         issue,
  output logic         issue_ok,

  // drained robust sums
  output logic         drain_ok,
  input  logic         drain_issue,
  input  logic         drain_valid,
  input  logic [23:0]  drain_values,
  input  logic [2:0]   drain_count,
  input  logic         drain_frame_last,

  // soft-bit port
  output logic         sb_valid,
  input  logic         sb_ready,
  output logic [143:0] sb_data,
  output logic [4:0]   sb_count,
  output logic         sb_last
);

  localparam int BANK_DEPTH = DEPTH / 2;
  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int INDEX_WIDTH = $clog2(BANK_DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1) + 1;

  // pair assembly
  logic        pair_valid;
  logic [71:0] carrier0_soft;
  logic [3:0]  carrier0_count;
  logic [71:0] carrier1_soft;
  logic [3:0]  carrier1_count;

  generate
    if (LANES == 1) begin : g_single_lane
      logic        second_carrier;
      logic [71:0] held_soft;
      logic [3:0]  held_count;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          second_carrier <= 1'b0;
        end else if (in_valid0) begin
          second_carrier <= ~second_carrier;
        end
      end

      always_ff @(posedge clk) begin
        if (in_valid0 && !second_carrier) begin
          held_soft <= in_soft0;
          held_count <= in_count0;
        end
      end

      assign pair_valid = in_valid0 & second_carrier;
      assign carrier0_soft = held_soft;
      assign carrier0_count = held_count;
      assign carrier1_soft = in_soft0;
      assign carrier1_count = in_count0;
    end else begin : g_two_lanes
      assign pair_valid = in_valid0 | in_valid1;
      assign carrier0_soft = in_soft0;
      assign carrier0_count = in_valid0 ? in_count0 : 4'd0;
      assign carrier1_soft = in_soft1;
      assign carrier1_count = in_valid1 ? in_count1 : 4'd0;
    end
  endgenerate

  // second carrier placed behind the first
  logic [5:0]  shifted [5][24];
  logic [5:0]  compact [24];
  logic [4:0]  pair_count;
  logic        normal_step;

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      shifted[0][i] = (i < 12) ? carrier1_soft[6 * (i % 12) +: 6] : 6'd0;
    end
    for (int stage = 0; stage < 4; stage++) begin
      for (int i = 0; i < 24; i++) begin
        shifted[stage + 1][i] = shifted[stage][i];
        if (carrier0_count[stage]) begin
          shifted[stage + 1][i] = (i >= (1 << stage)) ? shifted[stage][(i + 24 - (1 << stage)) % 24] : 6'd0;
        end
      end
    end
    for (int i = 0; i < 24; i++) begin
      compact[i] = shifted[4][i];
      if (i < 12) begin
        compact[i] = shifted[4][i] | carrier0_soft[6 * (i % 12) +: 6];
      end
    end
  end

  assign pair_count = {1'b0, carrier0_count} + {1'b0, carrier1_count};
  assign normal_step = pair_valid & (in_robust == 2'd0);

  // input register
  logic        input_valid;
  logic [4:0]  input_count;
  logic        input_end;
  logic        input_pair;
  logic        input_drain;
  logic [5:0]  input_value [24];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_count <= 5'd0;
      input_end <= 1'b0;
      input_pair <= 1'b0;
      input_drain <= 1'b0;
    end else begin
      input_valid <= drain_valid | normal_step;
      input_pair <= pair_valid;
      input_drain <= drain_valid;
      if (drain_valid) begin
        input_count <= {2'd0, drain_count};
        input_end <= drain_frame_last;
      end else if (normal_step) begin
        input_count <= pair_count;
        input_end <= in_frame_last;
      end else begin
        input_count <= 5'd0;
        input_end <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 24; i++) begin
      if (drain_valid) begin
        input_value[i] <= (i < 4) ? drain_values[6 * (i % 4) +: 6] : 6'd0;
      end else begin
        input_value[i] <= compact[i];
      end
    end
  end

  // accumulator
  logic [4:0]  accumulated;
  logic [5:0]  accumulator [24];
  logic [4:0]  rotation [4];
  logic [23:0] held;
  logic [5:0]  rotated [6][24];
  logic [5:0]  lower [24];
  logic [5:0]  upper [24];
  logic [5:0]  total;
  logic        overflow;
  logic        frame_end;
  logic        first_push;
  logic        second_push;
  logic [4:0]  next_accumulated;

  always_comb begin
    rotated[0] = input_value;
    for (int stage = 0; stage < 5; stage++) begin
      for (int i = 0; i < 24; i++) begin
        rotated[stage + 1][i] = rotation[i / 6][stage] ? rotated[stage][(i + 24 - (1 << stage)) % 24] : rotated[stage][i];
      end
    end
    for (int i = 0; i < 24; i++) begin
      if (held[i]) begin
        lower[i] = accumulator[i];
        upper[i] = rotated[5][i];
      end else begin
        lower[i] = rotated[5][i];
        upper[i] = 6'd0;
      end
    end
  end

  assign total = {1'b0, accumulated} + {1'b0, input_count};
  assign overflow = total > 6'd24;
  assign frame_end = input_valid & input_end;
  assign first_push = frame_end | overflow;
  assign second_push = frame_end & overflow;

  always_comb begin
    if (frame_end) begin
      next_accumulated = 5'd0;
    end else if (overflow) begin
      next_accumulated = 5'(total - 6'd24);
    end else begin
      next_accumulated = total[4:0];
    end
  end

  // The rotation and the mask of held values are registers of their own, so that no decode of the
  // count sits before their fan-out. The rotation is kept four times, one copy for each quarter of
  // the value lanes, because each of its bits steers every lane.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulated <= 5'd0;
      for (int quarter = 0; quarter < 4; quarter++) begin
        rotation[quarter] <= 5'd0;
      end
      held <= 24'd0;
    end else begin
      accumulated <= next_accumulated;
      for (int quarter = 0; quarter < 4; quarter++) begin
        rotation[quarter] <= (next_accumulated == 5'd24) ? 5'd0 : next_accumulated;
      end
      for (int i = 0; i < 24; i++) begin
        held[i] <= 5'(i) < next_accumulated;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 24; i++) begin
      accumulator[i] <= overflow ? upper[i] : lower[i];
    end
  end

  // beats
  logic [149:0] first_beat;
  logic [149:0] second_beat;
  logic [4:0]   first_count;

  assign first_count = overflow ? 5'd24 : total[4:0];

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      first_beat[6 * i +: 6] = lower[i];
      second_beat[6 * i +: 6] = upper[i];
    end
    first_beat[148:144] = first_count;
    first_beat[149] = frame_end & ~overflow;
    second_beat[148:144] = 5'(total - 6'd24);
    second_beat[149] = 1'b1;
  end

  // output buffer, two banks so that two beats can be written in one cycle
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer_next;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   occupancy;
  logic [COUNT_WIDTH-1:0]   occupancy_pushed;
  logic [1:0]               push_count;
  logic [149:0]             bank_data [2];
  logic [BANK_DEPTH-1:0]    bank_write [2];
  logic [149:0]             bank_entry [2][BANK_DEPTH];
  logic [149:0]             head;
  logic                     output_clk;
  logic [COUNT_WIDTH-1:0]   occupancy_popped;
  logic [POINTER_WIDTH-1:0] read_pointer_next;
  logic                     head_valid;
  logic                     load;
  logic                     pop;

  assign write_pointer_next = (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
  assign push_count = {1'b0, first_push} + {1'b0, second_push};

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_data[bank] = (write_pointer[0] == 1'(bank)) ? first_beat : second_beat;
      for (int index = 0; index < BANK_DEPTH; index++) begin
        bank_write[bank][index] = (first_push && (write_pointer[0] == 1'(bank)) && (write_pointer[POINTER_WIDTH-1:1] == INDEX_WIDTH'(index)))
                               || (second_push && (write_pointer_next[0] == 1'(bank)) && (write_pointer_next[POINTER_WIDTH-1:1] == INDEX_WIDTH'(index)));
      end
    end
  end

  generate
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      for (genvar index = 0; index < BANK_DEPTH; index++) begin : g_entry
        logic         entry_clk;
        logic [149:0] entry_data;

        rxdm_clock_gate u_entry_gate (
          .clk         (clk),
          .enable      (bank_write[bank][index]),
          .test_enable (test_enable),
          .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          entry_data <= bank_data[bank];
        end

        assign bank_entry[bank][index] = entry_data;
      end
    end
  endgenerate

  assign head = bank_entry[read_pointer[0]][read_pointer[POINTER_WIDTH-1:1]];
  assign head_valid = occupancy != '0;
  assign occupancy_pushed = occupancy + COUNT_WIDTH'(push_count);
  assign occupancy_popped = occupancy_pushed - 1'b1;
  assign read_pointer_next = (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;

  // sb_ready arrives late in the cycle, so everything else is settled before it. It enables the
  // clock of the output registers and selects among finished values for the read pointer, the
  // count and the credits.
  assign load = ~sb_valid | sb_ready;
  assign pop = head_valid & load;

  rxdm_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pop | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
      sb_valid <= 1'b0;
    end else begin
      if (second_push) begin
        write_pointer <= (write_pointer_next == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer_next + 1'b1;
      end else if (first_push) begin
        write_pointer <= write_pointer_next;
      end
      if (pop) begin
        read_pointer <= read_pointer_next;
        occupancy <= occupancy_popped;
      end else begin
        occupancy <= occupancy_pushed;
      end
      sb_valid <= head_valid | (sb_valid & ~sb_ready);
    end
  end

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_data <= 144'd0;
      sb_count <= 5'd0;
      sb_last <= 1'b0;
    end else begin
      sb_data <= head[143:0];
      sb_count <= head[148:144];
      sb_last <= head[149];
    end
  end

  // credits
  // Beats still to come are bounded from the present state: one for every pair in flight, whose
  // input register is counted until it is absorbed, and the beats that the accumulator and the
  // drained words in flight can fill. Only the issues and the pop of this cycle are added.
  logic [COUNT_WIDTH-1:0] pairs_in_flight;
  logic [2:0]             drains_in_flight;
  logic [2:0]             drains_counted;
  logic [5:0]             staged;
  logic [1:0]             staged_beats;
  logic [COUNT_WIDTH:0]   committed;

  assign drains_counted = drains_in_flight + 3'(drain_issue);
  assign staged = {1'b0, accumulated} + {1'b0, drains_counted, 2'd0};

  always_comb begin
    if (staged == 6'd0) begin
      staged_beats = 2'd0;
    end else if (staged <= 6'd24) begin
      staged_beats = 2'd1;
    end else begin
      staged_beats = 2'd2;
    end
  end

  assign committed = {1'b0, occupancy} + {1'b0, pairs_in_flight} + (COUNT_WIDTH + 1)'(issue) + (COUNT_WIDTH + 1)'(staged_beats);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pairs_in_flight <= '0;
      drains_in_flight <= 3'd0;
      issue_ok <= 1'b0;
      drain_ok <= 1'b0;
    end else begin
      pairs_in_flight <= pairs_in_flight + COUNT_WIDTH'(issue) - COUNT_WIDTH'(input_pair);
      drains_in_flight <= drains_counted - 3'(input_drain);
      if (pop) begin
        issue_ok <= committed < (COUNT_WIDTH + 1)'(DEPTH + 1);
        drain_ok <= committed < (COUNT_WIDTH + 1)'(DEPTH);
      end else begin
        issue_ok <= committed < (COUNT_WIDTH + 1)'(DEPTH);
        drain_ok <= committed < (COUNT_WIDTH + 1)'(DEPTH - 1);
      end
    end
  end

endmodule
