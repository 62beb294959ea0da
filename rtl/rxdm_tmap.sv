// Tone-map reader: streams the 8-bit codes of one carrier pair after another
// for the open frame, starting at pair 0 and wrapping after pair LAST_PAIR.
// It reads the frame's map one 32-bit word (four pairs) at a time and keeps
// up to four words fetched or in flight, which sustains one pair a cycle even
// when every symbol is a single word. A new frame flushes the buffer, and a
// slot miss gives all-zero codes without reading.
module rxdm_tmap (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // frame start
  input  logic         map_start,
  input  logic         map_hit,
  input  logic [2:0]   map_number,
  input  logic [9:0]   last_pair,

  // code stream
  input  logic         code_take,
  output logic         code_valid,
  output logic [7:0]   code,

  // tone-map RAM reads, RAM r data in read_data[32r+31:32r]
  output logic         read_enable,
  output logic [1:0]   read_ram,
  output logic [8:0]   read_address,
  input  logic [127:0] read_data
);

  localparam int DEPTH = 4;

  // frame state
  logic       active;
  logic       miss;
  logic       map_half;
  logic [7:0] word;
  logic [7:0] last_word;
  logic       word_last;

  assign last_word = last_pair[9:2];
  assign word_last = (word == last_word);

  // read pipeline
  logic [1:0] read_last_byte;
  logic       pending1;
  logic       pending2;
  logic [1:0] pending1_last_byte;
  logic [1:0] pending2_last_byte;

  // word buffer
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic [1:0]  byte_select;
  logic [31:0] buffer_word [DEPTH];
  logic [1:0]  buffer_last_byte [DEPTH];
  logic [31:0] head_word;
  logic [1:0]  head_last_byte;
  logic        head_end;
  logic        pop;
  logic        push;
  logic        room;
  logic [3:0]  outstanding;

  assign head_word = buffer_word[read_pointer];
  assign head_last_byte = buffer_last_byte[read_pointer];
  assign head_end = (byte_select == head_last_byte);
  assign pop = code_take & (count != 3'd0) & head_end;
  assign push = pending2;

  // Words in the buffer, on their way back and asked for must not exceed the
  // buffer once the next read is asked for too.
  assign outstanding = {1'b0, count} + {3'b0, pending2} + {3'b0, pending1} + {3'b0, read_enable} - {3'b0, pop};
  assign room = (outstanding < 4'(DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      miss <= 1'b0;
      map_half <= 1'b0;
      read_ram <= '0;
      word <= '0;
      read_enable <= 1'b0;
      read_address <= '0;
      read_last_byte <= '0;
      pending1 <= 1'b0;
      pending2 <= 1'b0;
      pending1_last_byte <= '0;
      pending2_last_byte <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      byte_select <= '0;
    end else if (map_start) begin
      active <= map_hit;
      miss <= ~map_hit;
      map_half <= map_number[0];
      read_ram <= map_number[2:1];
      read_enable <= map_hit;
      read_address <= {map_number[0], 8'd0};
      read_last_byte <= (last_word == 8'd0) ? last_pair[1:0] : 2'd3;
      word <= (last_word == 8'd0) ? 8'd0 : 8'd1;
      pending1 <= 1'b0;
      pending2 <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      byte_select <= '0;
    end else begin
      // fetch
      read_enable <= active & room;
      if (active & room) begin
        read_address <= {map_half, word};
        read_last_byte <= word_last ? last_pair[1:0] : 2'd3;
        word <= word_last ? 8'd0 : word + 8'd1;
      end

      // return
      pending1 <= read_enable;
      pending2 <= pending1;
      pending1_last_byte <= read_last_byte;
      pending2_last_byte <= pending1_last_byte;
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end

      // consume
      if (code_take & (count != 3'd0)) begin
        byte_select <= head_end ? 2'd0 : byte_select + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'b0, push} - {2'b0, pop};
    end
  end

  // buffer entries, each on its own gated clock
  logic [31:0] return_word;

  assign return_word = read_data[32*read_ram +: 32];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic        entry_load;
    logic [31:0] stored_word;
    logic [1:0]  stored_last_byte;

    assign entry_load = push & (write_pointer == i);

    rxdm_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_word <= return_word;
      stored_last_byte <= pending2_last_byte;
    end

    assign buffer_word[i] = stored_word;
    assign buffer_last_byte[i] = stored_last_byte;
  end

  // head code
  assign code_valid = miss | (count != 3'd0);
  assign code = miss ? 8'd0 : head_word[8*byte_select +: 8];

endmodule
