// Frame control: takes one frame-control word at a time and looks up its
// tone map in the slot table in the cycle after acceptance, which lets the
// tone-map reader start at once. A word is accepted only when the previous
// frame has left the input stage, the lanes and the robust buffers, so the
// frame context (noise setting, robust length and robust code) sits in plain
// registers loaded once per frame. A slot miss gives a normal frame with every
// carrier unused.
module rxdm_frame (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // frame-control port
  input  logic         fc_valid,
  output logic         fc_ready,
  input  logic [11:0]  fc_link_id,
  input  logic [3:0]   fc_map_index,
  input  logic [1:0]   fc_robust,

  // settings
  input  logic [319:0] slot_table,
  input  logic [199:0] noise_table,

  // readiness for a new frame
  input  logic         input_idle,
  input  logic         issue_ok,

  // frame start and lookup result, valid with frame_begin
  output logic         frame_begin,
  output logic         map_hit,
  output logic [2:0]   map_number,

  // frame context
  output logic [12:0]  noise,
  output logic [11:0]  robust_length,
  output logic [1:0]   robust,

  output logic         err_miss
);

  // handshake
  logic accept;
  logic context_load;
  logic lookup_hit;

  assign accept = fc_valid & fc_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fc_ready <= 1'b0;
      frame_begin <= 1'b0;
      context_load <= 1'b0;
      err_miss <= 1'b0;
    end else begin
      fc_ready <= input_idle & issue_ok & ~accept & ~frame_begin & ~context_load;
      frame_begin <= accept;
      context_load <= frame_begin;
      err_miss <= frame_begin & ~lookup_hit;
    end
  end

  // The word is registered in every cycle and used only in the cycle after
  // acceptance, so these registers need no enable.
  logic [11:0] link_id;
  logic [3:0]  map_index;
  logic [1:0]  robust_word;
  logic [1:0]  robust_lookup;

  always_ff @(posedge clk) begin
    link_id <= fc_link_id;
    map_index <= fc_map_index;
    robust_word <= fc_robust;
    robust_lookup <= robust_word;
  end

  // slot compare, lowest entry first
  logic [15:0] slot_match;
  logic [15:0] slot_first;
  logic [2:0]  slot_map [16];
  logic [2:0]  lookup_map;

  for (genvar i = 0; i < 16; i++) begin : g_slot
    logic [19:0] entry;

    assign entry = slot_table[20*i +: 20];
    assign slot_match[i] = entry[19] & (entry[15:12] == map_index) & (entry[11:0] == link_id);
    assign slot_map[i] = entry[18:16] & {3{slot_first[i]}};

    if (i == 0) begin : g_lowest
      assign slot_first[i] = slot_match[i];
    end else begin : g_higher
      assign slot_first[i] = slot_match[i] & ~(|slot_match[i-1:0]);
    end
  end

  always_comb begin
    lookup_map = '0;
    for (int i = 0; i < 16; i++) begin
      lookup_map = lookup_map | slot_map[i];
    end
  end

  assign lookup_hit = |slot_match;
  assign map_hit = lookup_hit;
  assign map_number = lookup_map;

  // frame context
  logic        selected_hit;
  logic [2:0]  selected_map;
  logic        context_clk;
  logic [24:0] noise_entry;

  always_ff @(posedge clk) begin
    selected_hit <= lookup_hit;
    selected_map <= lookup_map;
  end

  assign noise_entry = noise_table[25*selected_map +: 25];

  rxdm_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (context_load),
    .test_enable (test_enable),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk or negedge rst_n) begin
    if (!rst_n) begin
      noise <= '0;
      robust_length <= '0;
      robust <= '0;
    end else if (selected_hit) begin
      noise <= noise_entry[12:0];
      robust_length <= noise_entry[24:13];
      robust <= robust_lookup;
    end else begin
      noise <= '0;
      robust_length <= '0;
      robust <= '0;
    end
  end

endmodule
