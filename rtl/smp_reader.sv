// Buffer reader: answers the bank's sample reads and the host's snapshot reads from port B.
module smp_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_req,
  input  logic        smp_chan,
  input  logic [8:0]  smp_addr,
  input  logic        smp_first,
  output logic [15:0] smp_data,
  output logic        smp_valid,
  input  logic        rd_ref_buf,
  input  logic [8:0]  rd_ref_base,
  input  logic        rd_tgt_buf,
  input  logic [8:0]  rd_tgt_base,
  input  logic        kept_valid,
  input  logic        kept_ref_buf,
  input  logic [8:0]  kept_ref_base,
  input  logic        kept_tgt_buf,
  input  logic [8:0]  kept_tgt_base,
  output logic [3:0]  buf_ren,
  output logic [35:0] buf_addr,
  input  logic [63:0] buf_dout,
  input  logic        snap_rd_req,
  input  logic        snap_rd_chan,
  input  logic [8:0]  snap_rd_j,
  output logic        snap_rd_ack,
  output logic        snap_rd_err,
  output logic [15:0] snap_rd_data,
  output logic        tap_valid,
  output logic        tap_chan,
  output logic [8:0]  tap_j
);

  // BANK REQUEST DECODE (cycle t to t+1)
  logic [1:0] bank_id;

  assign bank_id = {smp_chan, smp_chan ? rd_tgt_buf : rd_ref_buf};

  // HOST REQUEST
  // The bank wins a same-cycle read of the same buffer; the host read is retried.
  logic       host_pend;
  logic       host_chan;
  logic [8:0] host_j;
  logic [1:0] host_id;
  logic       host_conflict;
  logic       host_go;
  logic       host_refuse;

  assign host_id = {host_chan, host_chan ? kept_tgt_buf : kept_ref_buf};
  assign host_conflict = smp_req && (bank_id == host_id);
  assign host_go = host_pend && kept_valid && !host_conflict;
  assign host_refuse = host_pend && !kept_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pend <= 1'b0;
      host_chan <= 1'b0;
      host_j <= 9'd0;
    end else if (snap_rd_req) begin
      host_pend <= 1'b1;
      host_chan <= snap_rd_chan;
      host_j <= snap_rd_j;
    end else if (host_go || host_refuse) begin
      host_pend <= 1'b0;
    end
  end

  // ADDRESS OPERANDS (t+1)
  // Each buffer's base and word offset are registered at t+1, and the buffer address is their sum after the
  // register: the address reaches the SRAM, which samples it at t+2, as a register did before. Reason: the die's
  // sign-off setup report, where the bank's smp_chan and smp_addr (out of the bank 3.4 ns after its clock pin)
  // through the base select, the 9-bit add and the wire to the SRAM side missed 8.51 ns by 0.29 ns.
  // Buffers 0 and 1 hold the reference channel, 2 and 3 the target channel.
  logic [8:0] op_base [4];
  logic [8:0] op_offset [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_ren <= 4'd0;
      for (int i = 0; i < 4; i++) begin
        op_base[i] <= 9'd0;
        op_offset[i] <= 9'd0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (smp_req && (bank_id == 2'(i))) begin
          buf_ren[i] <= 1'b1;
          op_base[i] <= (i >= 2) ? rd_tgt_base : rd_ref_base;
          op_offset[i] <= smp_addr;
        end else if (host_go && (host_id == 2'(i))) begin
          buf_ren[i] <= 1'b1;
          op_base[i] <= (i >= 2) ? kept_tgt_base : kept_ref_base;
          op_offset[i] <= host_j;
        end else begin
          buf_ren[i] <= 1'b0;
        end
      end
    end
  end

  // BUFFER ADDRESS (t+1 to t+2)
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      buf_addr[9*i +: 9] = op_base[i] + op_offset[i];
    end
  end

  // TAG PIPELINE (t+1 to t+3)
  logic [2:0] bank_valid_pipe;
  logic [1:0] bank_id_pipe [3];
  logic [2:0] bank_first_pipe;
  logic [8:0] bank_j_pipe [3];
  logic [2:0] host_valid_pipe;
  logic [1:0] host_id_pipe [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_valid_pipe <= 3'd0;
      host_valid_pipe <= 3'd0;
    end else begin
      bank_valid_pipe <= {bank_valid_pipe[1:0], smp_req};
      host_valid_pipe <= {host_valid_pipe[1:0], host_go};
    end
  end

  always_ff @(posedge clk) begin
    bank_id_pipe[0] <= bank_id;
    bank_first_pipe[0] <= smp_first;
    bank_j_pipe[0] <= smp_addr;
    host_id_pipe[0] <= host_id;
    for (int k = 1; k < 3; k++) begin
      bank_id_pipe[k] <= bank_id_pipe[k-1];
      bank_first_pipe[k] <= bank_first_pipe[k-1];
      bank_j_pipe[k] <= bank_j_pipe[k-1];
      host_id_pipe[k] <= host_id_pipe[k-1];
    end
  end

  // DIE OUTPUT REGISTER (t+4)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      smp_data <= 16'd0;
      tap_valid <= 1'b0;
      tap_chan <= 1'b0;
      tap_j <= 9'd0;
    end else begin
      smp_valid <= bank_valid_pipe[2];
      tap_valid <= bank_valid_pipe[2] && bank_first_pipe[2];
      if (bank_valid_pipe[2]) begin
        smp_data <= buf_dout[16*bank_id_pipe[2] +: 16];
        tap_chan <= bank_id_pipe[2][1];
        tap_j <= bank_j_pipe[2];
      end
    end
  end

  // HOST ANSWER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_rd_ack <= 1'b0;
      snap_rd_err <= 1'b0;
      snap_rd_data <= 16'd0;
    end else begin
      snap_rd_ack <= host_valid_pipe[2] || host_refuse;
      snap_rd_err <= host_refuse;
      if (host_valid_pipe[2]) begin
        snap_rd_data <= buf_dout[16*host_id_pipe[2] +: 16];
      end else if (host_refuse) begin
        snap_rd_data <= 16'd0;
      end
    end
  end

endmodule
