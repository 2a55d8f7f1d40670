// LLR input: port registers with skid, beat counter and framing by llr_last.
module aesc_llr_in
  import aesc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              llr_valid,
  output logic              llr_ready,
  input  logic              llr_last,
  input  logic [BEAT_W-1:0] llr_data,

  input  logic              enable,         // CTRL.EN
  input  logic [1:0]        buffer_free,    // channel buffer can take a new frame

  output logic              beat_valid,     // to the spine foot register
  output logic [4:0]        beat_index,
  output logic              beat_buffer,
  output logic [BEAT_W-1:0] beat_data,

  output logic              frame_accept,   // pulse: 32-beat frame complete, last beat issued
  output logic              frame_error,    // pulse: frame dropped for its length
  output logic              enable_applied,
  output logic              busy
);

  // PORT AND SKID REGISTERS
  logic              ready_q;
  logic              main_valid;
  logic              main_last;
  logic [BEAT_W-1:0] main_data;
  logic              skid_valid;
  logic              skid_last;
  logic [BEAT_W-1:0] skid_data;
  logic              port_open;      // a frame has begun at the port and its last beat is still to come

  // FRAMING STATE
  logic [4:0]        beat_count;
  logic              overflow;       // 32 beats without llr_last, dropping up to llr_last
  logic              write_buffer;

  logic              accept;
  logic              take;
  logic              main_load_port;
  logic              main_load_skid;
  logic              skid_valid_next;
  logic              port_open_next;
  logic              applied_next;

  // ACCEPT AND TAKE
  assign accept = llr_valid & ready_q;
  assign take = main_valid & (overflow | (beat_count != 5'd0) | buffer_free[write_buffer]);

  assign main_load_skid = skid_valid & (!main_valid | take);
  assign main_load_port = accept & !skid_valid & (!main_valid | take);

  always_comb begin
    skid_valid_next = skid_valid;
    if (main_load_skid) begin
      skid_valid_next = 1'b0;
    end
    if (accept && !main_load_port) begin
      skid_valid_next = 1'b1;
    end
  end

  assign port_open_next = accept ? !llr_last : port_open;
  assign applied_next = port_open_next ? enable_applied : enable;

  // PORT SIDE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      port_open <= 1'b0;
      enable_applied <= 1'b0;
    end else begin
      ready_q <= !skid_valid_next & (port_open_next | applied_next);
      skid_valid <= skid_valid_next;
      port_open <= port_open_next;
      enable_applied <= applied_next;
      if (main_load_skid || main_load_port) begin
        main_valid <= 1'b1;
      end else if (take) begin
        main_valid <= 1'b0;
      end
    end
  end

  // Port data registers have no reset, their valid bits qualify them. Their loads do not wait for
  // llr_valid, whose input budget leaves too little time to fan out to every data bit: while ready_q
  // is high the skid register is empty and takes the port whether a beat is offered or not, and the
  // main register takes it whenever it could take an accepted beat. A beat that was not offered
  // leaves both valid bits low.
  logic main_open_port;
  logic skid_open_port;

  assign main_open_port = ready_q & !skid_valid & (!main_valid | take);
  assign skid_open_port = ready_q & !main_open_port;

  always_ff @(posedge clk) begin
    if (main_load_skid) begin
      main_data <= skid_data;
      main_last <= skid_last;
    end else if (main_open_port) begin
      main_data <= llr_data;
      main_last <= llr_last;
    end
    if (skid_open_port) begin
      skid_data <= llr_data;
      skid_last <= llr_last;
    end
  end

  // Hold ready low while the core is in reset, including the edge at which the reset asserts.
  assign llr_ready = ready_q & rst_n;

  // FRAMING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      overflow <= 1'b0;
      write_buffer <= 1'b0;
      frame_accept <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      frame_accept <= 1'b0;
      frame_error <= 1'b0;
      if (take) begin
        if (main_last) begin
          beat_count <= '0;
          overflow <= 1'b0;
          if (!overflow && beat_count == 5'd31) begin
            frame_accept <= 1'b1;
            write_buffer <= !write_buffer;
          end else begin
            frame_error <= 1'b1;
          end
        end else if (!overflow) begin
          beat_count <= beat_count + 5'd1;
          if (beat_count == 5'd31) begin
            overflow <= 1'b1;
          end
        end
      end
    end
  end

  // BEAT TO THE SPINE
  assign beat_valid = take & !overflow;
  assign beat_index = beat_count;
  assign beat_buffer = write_buffer;
  assign beat_data = main_data;

  assign busy = port_open | main_valid | skid_valid;

endmodule
