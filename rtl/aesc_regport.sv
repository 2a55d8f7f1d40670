// Register port: reg_clk capture and four-phase request/acknowledge crossing into the core domain.
module aesc_regport (
  // REG_CLK SIDE
  input  logic        reg_clk,
  input  logic        reg_rst_n,        // reg_rst_n synchronized to reg_clk
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CORE SIDE
  input  logic        clk,
  input  logic        rst_n,            // rst_n synchronized to clk
  input  logic        reg_rst_core_n,   // reg_rst_n synchronized to clk
  output logic        access_valid,
  output logic        access_write,
  output logic [15:2] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_idle,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  // The core side raises core_ready this many cycles after its reset ends, so that the reg_clk side always
  // sees a core reset, however short, before it can start another request.
  localparam int READY_DELAY = 24;

  // REG_CLK SIDE
  logic        request;          // crosses to the core domain
  logic        ack_q;
  logic        ack_sync;
  logic        core_ok;
  logic        reg_we_q;
  logic [15:2] reg_addr_q;
  logic [31:0] reg_wdata_q;
  logic        start;
  logic [1:0]  filled;           // u_sync_to_reg has sampled core_ready since this side's reset
  logic        core_down;        // a core reset that this side has not seen end
  logic        held;             // the pending request was raised before this side saw the core reset end
  logic        discard;

  logic        core_ack;         // crosses to the reg_clk domain
  logic        core_ready;       // crosses to the reg_clk domain
  logic [31:0] core_rdata;

  aesc_sync #(.WIDTH(2)) u_sync_to_reg (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     ({core_ack, core_ready}),
    .q     ({ack_sync, core_ok})
  );

  assign start = reg_req & !ack_q & !request & !ack_sync & core_ok;

  // A write raised before this side saw a core reset end is acknowledged here and never crosses, so that a
  // request made against the state before the reset cannot act on the state after it. A read still crosses.
  assign discard = start & held & reg_we;

  // core_ok keeps its reset value until u_sync_to_reg has refilled, two reg_clk cycles after this side's reset.
  // From then on a low core_ok is a core reset that this side has not seen end: one that it saw begin, and
  // one that was already under way when this side left its own reset.
  assign core_down = filled[1] & !core_ok;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      filled <= '0;
      held <= 1'b0;
    end else begin
      filled <= {filled[0], 1'b1};
      held <= reg_req & !ack_q & (held | core_down);
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      if (start && !discard) begin
        request <= 1'b1;
      end else if (request && ack_sync) begin
        request <= 1'b0;
      end
      if ((request && ack_sync) || discard) begin
        ack_q <= 1'b1;
      end else if (!reg_req) begin
        ack_q <= 1'b0;
      end
    end
  end

  // Bundled data has no reset, so that a reset of either side never changes a transfer in flight.
  always_ff @(posedge reg_clk) begin
    if (start) begin
      reg_we_q <= reg_we;
      reg_addr_q <= reg_addr[15:2];
      reg_wdata_q <= reg_wdata;
    end
    if (request && ack_sync) begin
      reg_rdata <= core_rdata;
    end
  end

  assign reg_ack = ack_q & reg_rst_n;

  // CORE SIDE
  logic        request_sync;
  logic        handshake_rst_n;
  logic [4:0]  ready_count;
  logic        stale;            // a request that began before the reg_clk side saw the core reset end
  logic        active;
  logic        launch;
  logic        begin_access;

  assign handshake_rst_n = rst_n & reg_rst_core_n;

  aesc_sync #(.WIDTH(1)) u_sync_to_core (
    .clk   (clk),
    .rst_n (reg_rst_core_n),
    .d     (request),
    .q     (request_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_count <= '0;
      core_ready <= 1'b0;
      stale <= 1'b1;
    end else begin
      if (!core_ready) begin
        ready_count <= ready_count + 5'd1;
      end
      if (ready_count == 5'(READY_DELAY - 1)) begin
        core_ready <= 1'b1;
      end
      if (core_ready && !request_sync) begin
        stale <= 1'b0;
      end
    end
  end

  assign begin_access = request_sync & core_ready & !core_ack & !active & access_idle;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      core_ack <= 1'b0;
      active <= 1'b0;
      launch <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= 1'b0;
      launch <= begin_access;
      if (begin_access) begin
        active <= 1'b1;
      end

      // a stale write is acknowledged and discarded, a stale read is performed
      if (launch) begin
        if (stale && access_write) begin
          active <= 1'b0;
          core_ack <= 1'b1;
        end else begin
          access_valid <= 1'b1;
        end
      end

      if (active && access_done) begin
        active <= 1'b0;
        core_ack <= 1'b1;
      end
      if (!request_sync) begin
        core_ack <= 1'b0;
      end
    end
  end

  // Core copies of the bundle load when the synchronized request starts an access.
  always_ff @(posedge clk) begin
    if (begin_access) begin
      access_write <= reg_we_q;
      access_addr <= reg_addr_q;
      access_wdata <= reg_wdata_q;
    end
    if (active && access_done) begin
      core_rdata <= access_rdata;
    end
  end

endmodule
