// Armed snapshot: raw-sample compare on CLK_SMP, pair keeping and DONE on CLK_CORE.
module snapshot (
  // CLK_CORE DOMAIN
  input  logic        clk,
  input  logic        rst_n,
  input  logic        arm,
  input  logic        clear,
  input  logic [14:0] pattern,
  input  logic [14:0] mask,
  input  logic        chan,
  output logic        armed,
  output logic        waiting,
  output logic        done,
  output logic        keep,
  input  logic        kept,
  output logic        release_pair,

  // CLK_SMP DOMAIN
  input  logic        clk_smp,
  input  logic        smp_rst_n,
  input  logic [14:0] ref_word,
  input  logic [14:0] tgt_word
);

  // interface specification, section Where requests meet; bench run snap_hold
  // StateRearm: DONE = 1 with a pair kept, and ARM written since.
  // StateDisarm: DONE cleared; waits until CLK_SMP is disarmed, then idle.
  // StateRestart: DONE cleared in StateRearm; waits until CLK_SMP is disarmed, then arms it.
  // specification, section Snapshot; bench run snap_hold (snap_cancel)
  typedef enum logic [2:0] {
    StateIdle    = 3'd0,
    StateArmed   = 3'd1,
    StateKeep    = 3'd2,
    StateDone    = 3'd3,
    StateRearm   = 3'd4,
    StateDisarm  = 3'd5,
    StateRestart = 3'd6
  } state_t;

  state_t      state;
  logic        arm_level;
  logic        arm_start;
  logic        ack_sync;
  logic        match_sync;
  logic        smp_quiet;
  logic        arm_sync;
  logic        smp_ack;
  logic        smp_matched;
  logic        smp_armed;
  logic [14:0] word_stage1;
  logic [14:0] word_stage2;
  logic        match;

  // CORE STATE
  // ARM is taken when idle or done; ARM written while armed, matched or disarming is ignored.
  // keep asks pair_ctl for the next whole pair.
  // A clear acts before an ARM of the same write. It cancels an arm or a match that waits for
  // its pair, and it frees a kept pair. A clear in StateRearm frees the kept pair and starts the
  // compare once CLK_SMP is disarmed, so only a match after DONE clears keeps a pair.
  // StateDisarm and StateRestart ignore ARM and clear; they last at most 92 ns, less than one
  // SPI frame, so no SPI write arrives in them.
  // The state is idle only while CLK_SMP is disarmed and CLK_CORE knows it (smp_quiet), so the
  // register file changes pattern, mask and chan only then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= StateIdle;
      keep <= 1'b0;
      release_pair <= 1'b0;
    end else begin
      keep <= 1'b0;
      release_pair <= 1'b0;
      case (state)
        StateIdle: begin
          if (arm) begin
            state <= StateArmed;
          end
        end
        StateArmed: begin
          if (clear) begin
            state <= StateDisarm;
          end else if (match_sync) begin
            state <= StateKeep;
            keep <= 1'b1;
          end
        end
        StateKeep: begin
          if (clear) begin
            state <= StateDisarm;
            release_pair <= 1'b1;
          end else if (kept) begin
            state <= StateDone;
          end
        end
        StateDone: begin
          if (clear) begin
            state <= StateDisarm;
            release_pair <= 1'b1;
          end else if (arm) begin
            // interface specification, section Where requests meet; bench run snap_hold
            state <= StateRearm;
          end
        end
        StateRearm: begin
          if (clear) begin
            // interface specification, section Where requests meet; bench run snap_hold
            state <= StateRestart;
            release_pair <= 1'b1;
          end
        end
        StateDisarm: begin
          if (smp_quiet) begin
            state <= StateIdle;
          end
        end
        default: begin
          if (smp_quiet) begin
            state <= StateArmed;
          end
        end
      endcase
    end
  end

  // interface specification, section Where requests meet; bench run snap_hold
  assign armed = (state != StateIdle);
  assign waiting = (state == StateArmed) | (state == StateRearm) | (state == StateRestart);
  assign done = (state == StateDone) | (state == StateRearm);

  // ARM LEVEL TO CLK_SMP
  // Four-phase handshake: arm_level rises with the arm, and falls only after CLK_SMP has
  // acknowledged the rise (ack_sync) and the core no longer waits for a match. It rises
  // again only after CLK_SMP has acknowledged the fall and cleared its match (smp_quiet).
  assign arm_start = ((state == StateIdle) & arm) | ((state == StateRestart) & smp_quiet);
  assign smp_quiet = ~arm_level & ~ack_sync & ~match_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_level <= 1'b0;
    end else if (arm_start) begin
      arm_level <= 1'b1;
    end else if (ack_sync && (state != StateArmed)) begin
      arm_level <= 1'b0;
    end
  end

  sync2 u_arm_sync (
    .clk   (clk_smp),
    .rst_n (smp_rst_n),
    .d     (arm_level),
    .q     (arm_sync)
  );

  // ACKNOWLEDGE AND MATCH FROM CLK_SMP
  sync2 u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (smp_ack),
    .q     (ack_sync)
  );

  sync2 u_match_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (smp_matched),
    .q     (match_sync)
  );

  // RAW WORD
  // pattern, mask and chan change only while the core state is idle, when arm_level, arm_sync,
  // smp_ack and smp_matched are all 0, so they are stable here from before the arm level arrives.
  always_ff @(posedge clk_smp) begin
    word_stage1 <= chan ? tgt_word : ref_word;
    word_stage2 <= word_stage1;
  end

  assign match = (((word_stage2 ^ pattern) & mask) == 15'd0);

  // COMPARE
  // smp_ack follows arm_sync one edge later. The compare is armed from the edge that sees the
  // arm level rise until the first match (smp_matched) or the edge that sees it fall.
  // smp_ack and smp_matched fall on the same edge, so no match is sent after the fall is.
  assign smp_armed = smp_ack & ~smp_matched;

  always_ff @(posedge clk_smp or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      smp_ack <= 1'b0;
      smp_matched <= 1'b0;
    end else begin
      smp_ack <= arm_sync;
      if (!arm_sync) begin
        smp_matched <= 1'b0;
      end else if (smp_armed && match) begin
        smp_matched <= 1'b1;
      end
    end
  end

endmodule
