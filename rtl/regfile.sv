// Host register file on CLK_CORE.
module regfile (
  input  logic        clk,
  input  logic        rst_n,

  // HOST REQUESTS
  input  logic        host_req,
  input  logic        host_commit,
  input  logic        host_rw,
  input  logic [6:0]  host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_rvalid,
  output logic [31:0] host_rdata,

  // SETTINGS
  output logic        cfg_en,
  output logic [2:0]  cfg_env_shift,
  output logic [13:0] cfg_ref_offset,
  output logic [13:0] cfg_tgt_offset,
  output logic [14:0] cfg_ref_thr,
  output logic [14:0] cfg_tgt_thr,
  output logic [15:0] cfg_holdoff,
  output logic [8:0]  cfg_k0,
  output logic [2:0]  cfg_kc_sel,
  output logic [23:0] cfg_carriers,
  output logic [2:0]  cfg_avg,
  output logic [23:0] cfg_tmin,
  output logic [23:0] cfg_tmax,
  output logic [14:0] cfg_snap_pattern,
  output logic [14:0] cfg_snap_mask,
  output logic        cfg_snap_chan,
  output logic [3:0]  cfg_irq_en,
  output logic [8:0]  cfg_irq_level,

  // SNAPSHOT
  output logic        snap_arm,
  output logic        snap_clear,
  input  logic        snap_armed,
  input  logic        snap_waiting,
  input  logic        snap_done,
  output logic        snap_rd_req,
  output logic        snap_rd_chan,
  output logic [8:0]  snap_rd_j,
  input  logic        snap_rd_ack,
  input  logic        snap_rd_err,
  input  logic [15:0] snap_rd_data,

  // BANK LOAD PORT
  output logic        ld_req,
  output logic        ld_we,
  output logic [2:0]  ld_sel,
  output logic [8:0]  ld_addr,
  output logic [31:0] ld_wdata,
  input  logic        ld_ack,
  input  logic        ld_err,
  input  logic [31:0] ld_rdata,

  // RESULT QUEUE
  input  logic [8:0]  q_level,
  input  logic        q_valid,
  input  logic [63:0] q_head,
  output logic        q_pop,
  input  logic        q_full,

  // STATUS AND COUNTS
  input  logic        pair_busy,
  input  logic        t_valid,
  input  logic [15:0] drop_ref,
  input  logic [15:0] drop_tgt,
  input  logic        drop_ref_event,
  input  logic        drop_tgt_event,
  input  logic [15:0] ovr_ref,
  input  logic [15:0] ovr_tgt,
  input  logic [15:0] unmatched_ref,
  input  logic [15:0] unmatched_tgt,
  input  logic        unmatched_event,
  input  logic [15:0] noperiod_count,
  input  logic        noperiod_event,
  input  logic [31:0] t_last,
  input  logic [31:0] stamp_ref,
  input  logic [31:0] stamp_tgt,
  input  logic [14:0] cent_ref,
  input  logic [14:0] cent_tgt,
  output logic [3:0]  bin_rd_addr,
  input  logic [31:0] bin_rd_data,

  // ERRORS
  // err_irq: the ERR bits that count in IRQ cause [2]. ERR.DROP counts only while IRQ_EN[3] (DROP_QUIET) is 0.
  output logic        err_irq
);

  // ADDRESSES
  localparam logic [6:0] AddrId          = 7'h00;
  localparam logic [6:0] AddrCtrl        = 7'h01;
  localparam logic [6:0] AddrStatus      = 7'h02;
  localparam logic [6:0] AddrErr         = 7'h03;
  localparam logic [6:0] AddrIrqEn       = 7'h04;
  localparam logic [6:0] AddrIrqLevel    = 7'h05;
  localparam logic [6:0] AddrEnv         = 7'h08;
  localparam logic [6:0] AddrRefOffset   = 7'h09;
  localparam logic [6:0] AddrTgtOffset   = 7'h0A;
  localparam logic [6:0] AddrRefThr      = 7'h0B;
  localparam logic [6:0] AddrTgtThr      = 7'h0C;
  localparam logic [6:0] AddrHoldoff     = 7'h0D;
  localparam logic [6:0] AddrBin         = 7'h0E;
  localparam logic [6:0] AddrCarriers    = 7'h0F;
  localparam logic [6:0] AddrAvg         = 7'h10;
  localparam logic [6:0] AddrTmin        = 7'h11;
  localparam logic [6:0] AddrTmax        = 7'h12;
  localparam logic [6:0] AddrSnapPattern = 7'h14;
  localparam logic [6:0] AddrSnapMask    = 7'h15;
  localparam logic [6:0] AddrSnapCtrl    = 7'h16;
  localparam logic [6:0] AddrSnapRead    = 7'h17;
  localparam logic [6:0] AddrLdCtrl      = 7'h18;
  localparam logic [6:0] AddrLdData      = 7'h19;
  localparam logic [6:0] AddrQHi         = 7'h1A;
  localparam logic [6:0] AddrQLo         = 7'h1B;
  localparam logic [6:0] AddrDropRef     = 7'h20;
  localparam logic [6:0] AddrDropTgt     = 7'h21;
  localparam logic [6:0] AddrUnmatched   = 7'h22;
  localparam logic [6:0] AddrNoperiod    = 7'h23;
  localparam logic [6:0] AddrOvr         = 7'h24;
  localparam logic [6:0] AddrTLast       = 7'h25;
  localparam logic [6:0] AddrStampRef    = 7'h26;
  localparam logic [6:0] AddrStampTgt    = 7'h27;
  localparam logic [6:0] AddrCentRef     = 7'h28;
  localparam logic [6:0] AddrCentTgt     = 7'h29;

  // The low byte is the revision: 0x01 for releases 1.0 and 1.1, 0x02 for release 1.2, 0x03 for release 1.3.
  localparam logic [31:0] IdValue = 32'hBA7E_0D03;

  // ERR BITS
  localparam int ErrLdRefused = 0;
  localparam int ErrQueueFull = 1;
  localparam int ErrEmptyRead = 2;
  localparam int ErrDrop      = 3;
  localparam int ErrNoperiod  = 4;
  localparam int ErrUnmatched = 5;

  // An LD_DATA read with no answer after this many cycles returns 0. With the crossings this keeps
  // the answer within 6 SCLK periods (28 cycles) of the command byte, as spi_slave needs.
  // The bank answers in 4 cycles.
  localparam logic [4:0] ReadTimeout = 5'd16;

  logic        write;
  logic        read_start;
  logic        read_end;
  logic        read_pending;
  logic [6:0]  read_addr;
  logic [4:0]  read_wait;
  logic        read_is_ld;
  logic        read_timeout;
  logic        read_plain_done;
  logic [31:0] read_value;
  logic        q_lo_seen_valid;
  logic        snap_read_refused;
  logic [5:0]  err;
  logic [5:0]  err_set;
  logic [5:0]  err_clear;
  logic [5:0]  err_irq_mask;

  // REQUEST DECODE
  assign write = host_req & host_commit & host_rw;
  assign read_start = host_req & ~host_commit;
  assign read_end = host_req & host_commit & ~host_rw;

  // SETTINGS
  // Capture settings cross to CLK_SMP as quasi-static values, so they only change while cfg_en = 0.
  // Snapshot compare settings only change while the snapshot is idle (snap_armed = 0), which
  // snapshot holds only while the CLK_SMP compare is disarmed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_en <= 1'b0;
      cfg_irq_en <= 4'd0;
      cfg_irq_level <= 9'd1;
      cfg_env_shift <= 3'd3;
      cfg_ref_offset <= 14'd0;
      cfg_tgt_offset <= 14'd0;
      cfg_ref_thr <= 15'd0;
      cfg_tgt_thr <= 15'd0;
      cfg_holdoff <= 16'd0;
      cfg_k0 <= 9'd0;
      cfg_kc_sel <= 3'd0;
      cfg_carriers <= 24'd0;
      cfg_avg <= 3'd0;
      cfg_tmin <= 24'd0;
      cfg_tmax <= 24'hFF_FFFF;
      cfg_snap_pattern <= 15'd0;
      cfg_snap_mask <= 15'd0;
      cfg_snap_chan <= 1'b0;
      ld_sel <= 3'd0;
      ld_addr <= 9'd0;
    end else if (write) begin
      case (host_addr)
        AddrCtrl: begin
          cfg_en <= host_wdata[0];
        end
        AddrIrqEn: begin
          cfg_irq_en <= host_wdata[3:0];
        end
        AddrIrqLevel: begin
          cfg_irq_level <= host_wdata[8:0];
        end
        AddrEnv: begin
          if (!cfg_en) begin
            cfg_env_shift <= host_wdata[2:0];
          end
        end
        AddrRefOffset: begin
          if (!cfg_en) begin
            cfg_ref_offset <= host_wdata[13:0];
          end
        end
        AddrTgtOffset: begin
          if (!cfg_en) begin
            cfg_tgt_offset <= host_wdata[13:0];
          end
        end
        AddrRefThr: begin
          if (!cfg_en) begin
            cfg_ref_thr <= host_wdata[14:0];
          end
        end
        AddrTgtThr: begin
          if (!cfg_en) begin
            cfg_tgt_thr <= host_wdata[14:0];
          end
        end
        AddrHoldoff: begin
          if (!cfg_en) begin
            cfg_holdoff <= host_wdata[15:0];
          end
        end
        AddrBin: begin
          cfg_k0 <= host_wdata[8:0];
          cfg_kc_sel <= host_wdata[18:16];
        end
        AddrCarriers: begin
          cfg_carriers <= host_wdata[23:0];
        end
        AddrAvg: begin
          cfg_avg <= (host_wdata[2:0] == 3'd7) ? 3'd6 : host_wdata[2:0];
        end
        AddrTmin: begin
          cfg_tmin <= host_wdata[23:0];
        end
        AddrTmax: begin
          cfg_tmax <= host_wdata[23:0];
        end
        AddrSnapPattern: begin
          if (!snap_armed) begin
            cfg_snap_pattern <= host_wdata[14:0];
          end
        end
        AddrSnapMask: begin
          if (!snap_armed) begin
            cfg_snap_mask <= host_wdata[14:0];
          end
        end
        AddrSnapCtrl: begin
          if (!snap_armed) begin
            cfg_snap_chan <= host_wdata[2];
          end
        end
        AddrLdCtrl: begin
          ld_sel <= host_wdata[2:0];
          ld_addr <= host_wdata[12:4];
        end
        default: begin
        end
      endcase
    end
  end

  // SNAPSHOT CONTROL PULSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_arm <= 1'b0;
      snap_clear <= 1'b0;
    end else begin
      snap_arm <= write & (host_addr == AddrSnapCtrl) & host_wdata[0];
      snap_clear <= write & (host_addr == AddrSnapCtrl) & host_wdata[1];
    end
  end

  // BANK LOAD REQUESTS
  // A write goes out at the end of its frame, a read when its command byte is complete.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_req <= 1'b0;
      ld_we <= 1'b0;
    end else begin
      ld_req <= (write | read_start) & (host_addr == AddrLdData);
      ld_we <= write;
    end
  end

  // spi_slave holds host_wdata until the next request.
  assign ld_wdata = host_wdata;

  // SNAPSHOT READ REQUEST
  // A SNAP_READ write fetches the word; smp_reader holds it for the next SNAP_READ read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_rd_req <= 1'b0;
    end else begin
      snap_rd_req <= write & (host_addr == AddrSnapRead);
    end
  end

  assign snap_rd_chan = host_wdata[9];
  assign snap_rd_j = host_wdata[8:0];

  // READ SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_addr <= 7'd0;
      read_wait <= 5'd0;
    end else if (read_start) begin
      read_pending <= 1'b1;
      read_addr <= host_addr;
      read_wait <= 5'd0;
    end else if (host_rvalid) begin
      read_pending <= 1'b0;
    end else if (read_pending) begin
      read_wait <= read_wait + 5'd1;
    end
  end

  assign read_is_ld = (read_addr == AddrLdData);
  assign read_timeout = (read_wait == ReadTimeout);
  assign read_plain_done = (read_wait == 5'd1) & ~read_is_ld;

  assign bin_rd_addr = read_addr[3:0];

  // READ MUX
  always_comb begin
    case (read_addr)
      AddrId:          read_value = IdValue;
      AddrCtrl:        read_value = {31'd0, cfg_en};
      AddrStatus:      read_value = {20'd0, t_valid, snap_done, pair_busy, q_level};
      AddrErr:         read_value = {26'd0, err};
      AddrIrqEn:       read_value = {28'd0, cfg_irq_en};
      AddrIrqLevel:    read_value = {23'd0, cfg_irq_level};
      AddrEnv:         read_value = {29'd0, cfg_env_shift};
      AddrRefOffset:   read_value = {18'd0, cfg_ref_offset};
      AddrTgtOffset:   read_value = {18'd0, cfg_tgt_offset};
      AddrRefThr:      read_value = {17'd0, cfg_ref_thr};
      AddrTgtThr:      read_value = {17'd0, cfg_tgt_thr};
      AddrHoldoff:     read_value = {16'd0, cfg_holdoff};
      AddrBin:         read_value = {13'd0, cfg_kc_sel, 7'd0, cfg_k0};
      AddrCarriers:    read_value = {8'd0, cfg_carriers};
      AddrAvg:         read_value = {29'd0, cfg_avg};
      AddrTmin:        read_value = {8'd0, cfg_tmin};
      AddrTmax:        read_value = {8'd0, cfg_tmax};
      AddrSnapPattern: read_value = {17'd0, cfg_snap_pattern};
      AddrSnapMask:    read_value = {17'd0, cfg_snap_mask};
      AddrSnapCtrl:    read_value = {29'd0, cfg_snap_chan, snap_done, snap_waiting};
      // interface specification, section Where requests meet; bench run snap_hold
      AddrSnapRead:    read_value = snap_done ? {16'd0, snap_rd_data} : 32'd0;
      AddrLdCtrl:      read_value = {19'd0, ld_addr, 1'b0, ld_sel};
      AddrQHi:         read_value = q_valid ? q_head[63:32] : 32'd0;
      AddrQLo:         read_value = q_valid ? q_head[31:0] : 32'd0;
      AddrDropRef:     read_value = {16'd0, drop_ref};
      AddrDropTgt:     read_value = {16'd0, drop_tgt};
      AddrUnmatched:   read_value = {unmatched_tgt, unmatched_ref};
      AddrNoperiod:    read_value = {16'd0, noperiod_count};
      AddrOvr:         read_value = {ovr_tgt, ovr_ref};
      AddrTLast:       read_value = t_last;
      AddrStampRef:    read_value = stamp_ref;
      AddrStampTgt:    read_value = stamp_tgt;
      AddrCentRef:     read_value = {17'd0, cent_ref};
      AddrCentTgt:     read_value = {17'd0, cent_tgt};
      default:         read_value = (read_addr[6:4] == 3'b011) ? bin_rd_data : 32'd0;
    endcase
  end

  // READ ANSWER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_rvalid <= 1'b0;
      host_rdata <= 32'd0;
    end else begin
      host_rvalid <= 1'b0;
      if (read_pending && !host_rvalid) begin
        if (read_plain_done) begin
          host_rvalid <= 1'b1;
          host_rdata <= read_value;
        end else if (read_is_ld && ld_ack) begin
          host_rvalid <= 1'b1;
          host_rdata <= ld_err ? 32'd0 : ld_rdata;
        end else if (read_timeout) begin
          host_rvalid <= 1'b1;
          host_rdata <= 32'd0;
        end
      end
    end
  end

  // QUEUE POP
  // The pop waits for the end of the frame; a Q_LO read that saw an empty queue pops nothing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_lo_seen_valid <= 1'b0;
    end else if (read_plain_done && read_pending && !host_rvalid && read_addr == AddrQLo) begin
      q_lo_seen_valid <= q_valid;
    end else if (read_end && host_addr == AddrQLo) begin
      q_lo_seen_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_pop <= 1'b0;
    end else begin
      q_pop <= read_end & (host_addr == AddrQLo) & q_lo_seen_valid;
    end
  end

  // SNAP_READ REFUSED
  // A SNAP_READ read while DONE = 0 reads 0 and sets ERR.LD_REFUSED when the read takes its value.
  // interface specification, section Where requests meet; bench run snap_hold
  assign snap_read_refused = read_pending & ~host_rvalid & read_plain_done & (read_addr == AddrSnapRead) & ~snap_done;

  // ERR
  // Each drop sets ERR.DROP, also with its count at 65,535: the drop events cross from CLK_SMP
  // beside the counts. Set wins over clear.
  always_comb begin
    err_set = 6'd0;
    err_set[ErrLdRefused] = (ld_ack & ld_err)
                          | (snap_rd_ack & snap_rd_err)
                          | (read_pending & ~host_rvalid & read_timeout & read_is_ld)
                          | snap_read_refused;
    err_set[ErrQueueFull] = q_full;
    err_set[ErrEmptyRead] = read_end & (host_addr == AddrQLo) & ~q_lo_seen_valid;
    // interface specification, section Where requests meet; bench run drop_saturate
    err_set[ErrDrop] = drop_ref_event | drop_tgt_event;
    err_set[ErrNoperiod] = noperiod_event;
    err_set[ErrUnmatched] = unmatched_event;
  end

  assign err_clear = (write && host_addr == AddrErr) ? host_wdata[5:0] : 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err <= 6'd0;
    end else begin
      err <= (err & ~err_clear) | err_set;
    end
  end

  // IRQ_EN[3], DROP_QUIET, masks ERR.DROP out of IRQ cause [2]. ERR.DROP itself still sets, reads and clears.
  assign err_irq_mask = {2'b00, cfg_irq_en[3], 3'b000};
  assign err_irq = |(err & ~err_irq_mask);

endmodule
