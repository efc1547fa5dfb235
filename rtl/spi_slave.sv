// SPI mode 0 slave with a toggle handshake to CLK_CORE.
module spi_slave (
  // SCLK DOMAIN
  input  logic        sclk,
  input  logic        cs_n,
  input  logic        mosi,
  output logic        miso,
  input  logic        test_mode,
  input  logic        rst_in_n,

  // CLK_CORE DOMAIN
  input  logic        clk,
  input  logic        rst_n,
  output logic        host_req,
  output logic        host_commit,
  output logic        host_rw,
  output logic [6:0]  host_addr,
  output logic [31:0] host_wdata,
  input  logic        host_rvalid,
  input  logic [31:0] host_rdata
);

  localparam logic [5:0] LastCommandBit = 6'd7;
  localparam logic [5:0] LastTurnBit    = 6'd15;
  localparam logic [5:0] FirstDataBit   = 6'd16;
  localparam logic [5:0] LastDataBit    = 6'd47;
  localparam logic [5:0] FrameBits      = 6'd48;

  logic        cs_n_sync;
  logic        frame_ok;
  logic        frame_rst_n;
  logic        sclk_rst_n;
  logic        sclk_n;
  logic [5:0]  bit_count;
  logic [7:0]  command_shift;
  logic [30:0] data_shift;
  logic        read_start;
  logic        frame_end;
  logic        req_toggle;
  logic        held_commit;
  logic        held_rw;
  logic [6:0]  held_addr;
  logic [31:0] held_wdata;
  logic        ack_sync;
  logic        read_ready;
  logic        read_frame;
  logic [31:0] read_shift;
  logic        miso_q;
  logic        req_sync;
  logic        req_seen;
  logic        req_new;
  logic        ack_toggle;
  logic [31:0] read_hold;

  // SCLK DOMAIN RESET
  // Frame state clears while CS_N is high; in test mode only RST_N clears it, and frame_ok is
  // bypassed. frame_ok is a CLK_CORE register that RST_N clears and that CS_N high, through a
  // sync2, sets. It is 0 from RST_N low until CS_N has been seen high with RST_N high, so the
  // rest of a frame in which RST_N was low does nothing. It falls only with RST_N, which holds
  // the SCLK reset itself. It rises on the third CLK_CORE edge after CS_N reaches the sync2, or
  // the fourth if the first edge misses it: at most 34.04 ns at 117.5 MHz. CS_N is high at
  // least 40 ns between frames (interface specification, section SPI frames), so frame_ok rises while
  // CS_N is still high, when ~cs_n holds the reset, and the release is still made by CS_N
  // falling. The sync2 resets to 0 (CS_N taken as low), so after RST_N the SCLK domain stays in
  // reset until CS_N has been seen high; the first frame may start 40 ns after RST_N rises.
  sync2 u_cs_sync (
    .clk   (clk),
    .rst_n (rst_in_n),
    .d     (cs_n),
    .q     (cs_n_sync)
  );

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      frame_ok <= 1'b0;
    end else if (cs_n_sync) begin
      frame_ok <= 1'b1;
    end
  end

  // In func the frame reset; in shift and capture RST_N alone. The select is a cell of its own
  // (rst_mux), so that with TEST_MODE = 1 timing sees no path from CS_N or frame_ok: merged into
  // one gate with the frame reset, CS_N reached the SCLK registers' resets in capture.
  assign frame_rst_n = rst_in_n & ~cs_n & frame_ok;

  rst_mux u_sclk_rst_mux (
    .a0  (frame_rst_n),
    .a1  (rst_in_n),
    .sel (test_mode),
    .y   (sclk_rst_n)
  );

  // BIT COUNTER AND COMMAND
  always_ff @(posedge sclk or negedge sclk_rst_n) begin
    if (!sclk_rst_n) begin
      bit_count <= 6'd0;
      command_shift <= 8'd0;
    end else begin
      if (bit_count != FrameBits) begin
        bit_count <= bit_count + 6'd1;
      end
      if (bit_count <= LastCommandBit) begin
        command_shift <= {command_shift[6:0], mosi};
      end
    end
  end

  // DATA SHIFT
  always_ff @(posedge sclk) begin
    if (bit_count >= FirstDataBit && bit_count <= LastDataBit) begin
      data_shift <= {data_shift[29:0], mosi};
    end
  end

  // REQUEST LAUNCH
  // A read starts when its command byte is complete; every frame commits at its 32nd data bit.
  assign read_start = (bit_count == LastCommandBit) & ~command_shift[6];
  assign frame_end = (bit_count == LastDataBit);

  // The toggle and held request are cleared by RST_N alone, never by CS_N,
  // so CS_N rising just after the last edge cannot undo a launched request.
  always_ff @(posedge sclk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      req_toggle <= 1'b0;
      held_commit <= 1'b0;
      held_rw <= 1'b0;
      held_addr <= 7'd0;
    end else if (read_start) begin
      req_toggle <= ~req_toggle;
      held_commit <= 1'b0;
      held_rw <= 1'b0;
      held_addr <= {command_shift[5:0], mosi};
    end else if (frame_end) begin
      req_toggle <= ~req_toggle;
      held_commit <= 1'b1;
      held_rw <= command_shift[7];
      held_addr <= command_shift[6:0];
    end
  end

  always_ff @(posedge sclk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      held_wdata <= 32'd0;
    end else if (frame_end) begin
      held_wdata <= {data_shift, mosi};
    end
  end

  // READ DATA QUALIFIER
  sync2 u_ack_sync (
    .clk   (sclk),
    .rst_n (rst_in_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  assign read_ready = (ack_sync == req_toggle);
  assign read_frame = ~command_shift[7];

  // READ DATA SHIFT
  // Loaded at the 16th rising edge. read_hold is stable once ack_sync has caught up with
  // req_toggle; the read answer must be back 2 SCLK edges before that, else MISO sends 0.
  always_ff @(posedge sclk or negedge sclk_rst_n) begin
    if (!sclk_rst_n) begin
      read_shift <= 32'd0;
    end else if (bit_count == LastTurnBit) begin
      read_shift <= (read_frame & read_ready) ? read_hold : 32'd0;
    end else if (bit_count >= FirstDataBit && bit_count <= LastDataBit) begin
      read_shift <= {read_shift[30:0], 1'b0};
    end
  end

  // MISO REGISTER
  // The only flop on SCLK falling, so MISO changes half a period before the host samples it.
  clk_inv u_miso_clk_inv (
    .a (sclk),
    .y (sclk_n)
  );

  always_ff @(posedge sclk_n or negedge sclk_rst_n) begin
    if (!sclk_rst_n) begin
      miso_q <= 1'b0;
    end else begin
      miso_q <= read_shift[31];
    end
  end

  assign miso = miso_q;

  // CLK_CORE REQUEST
  sync2 u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
    end else begin
      req_seen <= req_sync;
    end
  end

  assign req_new = req_sync ^ req_seen;

  // The held request has been stable for at least one CLK_CORE cycle when req_new is seen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_req <= 1'b0;
      host_commit <= 1'b0;
      host_rw <= 1'b0;
      host_addr <= 7'd0;
      host_wdata <= 32'd0;
    end else begin
      host_req <= req_new;
      if (req_new) begin
        host_commit <= held_commit;
        host_rw <= held_rw;
        host_addr <= held_addr;
        host_wdata <= held_wdata;
      end
    end
  end

  // CLK_CORE ACKNOWLEDGE
  // A commit is acknowledged when taken, a read start when its data is held.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_toggle <= 1'b0;
      read_hold <= 32'd0;
    end else if (host_rvalid) begin
      ack_toggle <= ~ack_toggle;
      read_hold <= host_rdata;
    end else if (host_req && host_commit) begin
      ack_toggle <= ~ack_toggle;
    end
  end

endmodule
