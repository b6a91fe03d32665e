// Die validation

module die_validation (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             frame_active,
  input  logic             frame_start,
  input  logic             in_coincidence,
  input  logic [3:0]       trigger_seen,
  input  logic [3:0]       sts_done,
  input  logic [3:0]       sts_pass,
  input  logic [3:0][23:0] sts_timestamp,
  output logic [3:0]       ctl_accept,
  output logic [3:0]       ctl_abort,
  output logic [3:0]       accepted,
  output logic             all_decided,
  output logic [3:0]       insert,
  output logic [3:0][23:0] timestamp
);

  logic       decision_enable;
  logic       decision_clk;
  logic [3:0] participant;
  logic [3:0] participant_now;
  logic [3:0] triggered;
  logic [3:0] triggered_now;
  logic [3:0] decided;
  logic [3:0] decided_now;
  logic [3:0] accepted_so_far;

  // Track triggers, participants and decisions
  // The frame waits for every pixel that triggered, also one outside the coincidence window.
  assign triggered_now = (frame_start ? 4'd0 : triggered) | trigger_seen;
  assign participant_now = (frame_start ? 4'd0 : participant) | (trigger_seen & {4{in_coincidence}});
  assign decided_now = (frame_start ? 4'd0 : decided) | ctl_accept | ctl_abort;

  // Report the frame's decisions, this cycle's included
  // The readout is decided only after the first trigger's cycle, so these skip its clear.
  assign accepted = accepted_so_far | ctl_accept;
  assign all_decided = ((triggered | trigger_seen) & ~(decided | ctl_accept | ctl_abort)) == 4'd0;

  // Stop the branch outside frames
  assign decision_enable = frame_active
                        || ctl_accept != 4'd0
                        || ctl_abort != 4'd0
                        || insert != 4'd0
                        || !rst_n;

  clock_gate u_gate_decision (
    .clk         (clk),
    .enable      (decision_enable),
    .test_enable (scan_en),
    .gated_clk   (decision_clk)
  );

  // Decide each pixel
  always_ff @(posedge decision_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_accept <= 4'd0;
      ctl_abort <= 4'd0;
      insert <= 4'd0;
      participant <= 4'd0;
      triggered <= 4'd0;
      decided <= 4'd0;
      accepted_so_far <= 4'd0;
    end else begin
      ctl_accept <= sts_done & sts_pass & participant;
      ctl_abort <= sts_done & ~(sts_pass & participant);
      insert <= ctl_accept;
      participant <= participant_now;
      triggered <= triggered_now;
      decided <= decided_now;
      accepted_so_far <= (frame_start ? 4'd0 : accepted_so_far) | ctl_accept;
    end
  end

  // Register the timestamps
  // The sorter takes an accepted pixel one cycle after its decision, so that a window of one
  // cycle still finds the timestamp here.
  always_ff @(posedge decision_clk) begin
    timestamp <= sts_timestamp;
  end

  // Check the decision latency
  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_latency
    result_to_decision : assert property (
      @(posedge clk) disable iff (!rst_n) sts_done[pixel] |=> ctl_accept[pixel] ^ ctl_abort[pixel]
    );
  end

endmodule
