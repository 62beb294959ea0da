// The bridge runs the four-phase register port on clk_host and passes each
// access to clk_core as a request level, with address, direction and write
// data held in clk_host registers until the core has answered. The core
// captures that bus once the level has crossed, performs the access and raises
// an acknowledge level whose read data is already registered beside it. The
// host side forwards a new request only while the core shows itself idle, and
// it delivers no acknowledge once it has seen a core reset, so the access is
// performed again after that reset.
module rxdm_host_bridge (
  input  logic        clk_host,
  input  logic        host_rst_n,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        rst_core_n,
  input  logic        test_mode,

  // register port
  input  logic        host_req,
  input  logic        host_we,
  input  logic [15:0] host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_ack,
  output logic [31:0] host_rdata,

  // core side
  output logic        core_req,
  output logic        core_we,
  output logic [15:0] core_address,
  output logic [31:0] core_wdata,
  input  logic        core_done,
  input  logic [31:0] core_rdata
);

  // clk_host side
  logic        ready;
  logic        request;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_wdata;
  logic        acknowledge_sync;
  logic        engaged_sync;
  logic        core_running;
  logic        forward;
  logic        deliver;

  // clk_core side
  logic        request_sync;
  logic        start;
  logic        abandoned;
  logic        acknowledge;
  logic        engaged;
  logic [31:0] read_data;

  // host handshake
  // Ready keeps the held bus still while the host side is in reset. The core
  // may still be capturing it for a request that the reset cut short.
  always_ff @(posedge clk_host or negedge host_rst_n) begin
    if (!host_rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

  assign forward = ready & host_req & ~request & ~host_ack & ~engaged_sync;
  assign deliver = request & acknowledge_sync & core_running;

  always_ff @(posedge clk_host or negedge host_rst_n) begin
    if (!host_rst_n) begin
      request <= 1'b0;
    end else if (forward) begin
      request <= 1'b1;
    end else if (deliver) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge clk_host or negedge host_rst_n) begin
    if (!host_rst_n) begin
      host_ack <= 1'b0;
    end else if (deliver) begin
      host_ack <= 1'b1;
    end else if (!host_req) begin
      host_ack <= 1'b0;
    end
  end

  // request bus, held until the next forward
  always_ff @(posedge clk_host) begin
    if (forward) begin
      held_write <= host_we;
      held_address <= host_addr;
      held_wdata <= host_wdata;
    end
  end

  always_ff @(posedge clk_host) begin
    if (deliver) begin
      host_rdata <= read_data;
    end
  end

  // core levels into clk_host
  // These synchronizers have no reset. After a host reset they show the
  // core's real levels at once, never a reset value that could pass for idle.
  rxdm_sync u_engaged_sync (
    .clk   (clk_host),
    .rst_n (1'b1),
    .in    (engaged),
    .out   (engaged_sync)
  );

  // The acknowledge and the core reset pass synchronizers of equal length, so
  // each decision compares what one clk_host edge saw of both. An acknowledge
  // seen before the reset belongs to an access completed before it.
  rxdm_sync u_acknowledge_sync (
    .clk   (clk_host),
    .rst_n (1'b1),
    .in    (acknowledge),
    .out   (acknowledge_sync)
  );

  rxdm_sync u_core_reset_sync (
    .clk   (clk_host),
    .rst_n (1'b1),
    .in    (rst_core_n),
    .out   (core_running)
  );

  // request into clk_core
  rxdm_sync u_request_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .in    (request),
    .out   (request_sync)
  );

  assign start = request_sync & ~core_req & ~acknowledge;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_req <= 1'b0;
    end else if (start) begin
      core_req <= 1'b1;
    end else if (core_done) begin
      core_req <= 1'b0;
    end
  end

  // qualified bus capture
  always_ff @(posedge clk_core) begin
    if (start) begin
      core_we <= held_write;
      core_address <= held_address;
      core_wdata <= held_wdata;
    end
  end

  // A request level that falls while the access runs comes from a host
  // reset. The access still completes, but it is not acknowledged, because
  // a request forwarded after the reset must not take its acknowledge.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      abandoned <= 1'b0;
    end else if (start) begin
      abandoned <= 1'b0;
    end else if (core_req & ~request_sync) begin
      abandoned <= 1'b1;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
    end else if (core_done) begin
      acknowledge <= request_sync & ~abandoned;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // Engaged covers the access and its acknowledge and falls a cycle after
  // both. The host forwards only while it is low. The acknowledge alone is not
  // enough after a host reset, because one raised just before the core saw the
  // request fall may still be on its way to the host.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      engaged <= 1'b0;
    end else begin
      engaged <= start | core_req | acknowledge;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_done) begin
      read_data <= core_rdata;
    end
  end

endmodule
