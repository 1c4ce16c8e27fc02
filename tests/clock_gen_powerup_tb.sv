`timescale 1ns / 1ps

// One clock_gen instance per power-up state, all on one clk_line and one
// line_rst_n. Every flop of an instance is set at time zero from its row of
// start_state, and line_rst_n is low from power-up for exactly four rising
// clk_line edges.
module clock_gen_powerup_tb;

  localparam int NAMED_STATES = 2;
  localparam int RANDOM_STATES = 400;
  localparam int STATES = NAMED_STATES + RANDOM_STATES;
  localparam real LINE_NS = 0.667;
  localparam int RESET_EDGES = 4;
  localparam int RELEASE_EDGE = 41;
  localparam int RUN_EDGES = 400;
  // The reset reaches the sequencer through two synchronizer flops without
  // clear, so the first two edges run from the power-up values alone: a
  // random divider_hold can cut a clk_quarter phase there. Phases are
  // judged from those that begin on the third edge.
  localparam int JUDGE_FROM = 3;
  localparam int MESSAGE_LIMIT = 40;

  // flop values at time zero, one bit or field each
  typedef struct packed {
    logic [1:0] sequence_state;
    logic [2:0] sequence_count;
    logic release_line;
    logic divider_hold;
    logic release_divided;
    logic line_rst;
    logic half_rst;
    logic quarter_rst;
    logic half_phase;
    logic half_flop;
    logic quarter_flop;
    logic mirror_half;
    logic mirror_quarter;
    logic mirror_quarter_late;
    logic sync_stage;
    logic sync_out;
    logic retime_stage;
    logic retime_out;
  } start_t;

  logic clk_line = 1'b0;
  logic line_rst_n = 1'b1;
  logic test_mode = 1'b0;
  int edge_count = 0;
  int rise_edge = -1;
  int errors = 0;
  bit state_failed[STATES];
  int latest_assertion = 0;
  start_t start_state[STATES];

  initial begin : states
    // hold state at count 3 with the line released and line_rst low
    start_state[0] = '0;
    start_state[0].sequence_state = 2'd1;
    start_state[0].sequence_count = 3'd3;
    start_state[0].release_line = 1'b1;
    start_state[0].release_divided = 1'b1;
    start_state[0].sync_stage = 1'b1;
    start_state[0].sync_out = 1'b1;
    start_state[0].retime_stage = 1'b1;
    start_state[0].retime_out = 1'b1;

    // hold state without divider hold, the divider copy a phase away from the dividers
    start_state[1] = '0;
    start_state[1].sequence_state = 2'd1;
    start_state[1].sequence_count = 3'd3;
    start_state[1].half_flop = 1'b1;
    start_state[1].quarter_flop = 1'b1;
    start_state[1].sync_stage = 1'b1;
    start_state[1].sync_out = 1'b1;
    start_state[1].retime_stage = 1'b1;
    start_state[1].retime_out = 1'b1;

    for (int i = NAMED_STATES; i < STATES; i++) begin
      start_state[i] = start_t'($urandom());
    end
  end

  initial begin : line_clock
    #0.1;
    forever begin
      clk_line = 1'b1;
      #(LINE_NS / 2.0);
      clk_line = 1'b0;
      #(LINE_NS / 2.0);
    end
  end

  always @(posedge clk_line) begin
    edge_count <= edge_count + 1;
  end

  // falls before the first rising edge, rises at the falling edge after the fourth
  initial begin : line_reset
    #0.02;
    line_rst_n = 1'b0;
    wait (edge_count == RESET_EDGES);
    @(negedge clk_line);
    line_rst_n = 1'b1;
    rise_edge = edge_count;
  end

  function automatic void fail(input int index, input string message);
    if (errors < MESSAGE_LIMIT) begin
      $display("clock_gen power-up state %0d (%h): %s", index, start_state[index], message);
    end
    errors++;
    state_failed[index] = 1'b1;
  endfunction

  for (genvar i = 0; i < STATES; i++) begin : cases
    logic line_clk;
    logic half_clk;
    logic quarter_clk;
    logic line_rst;
    logic half_rst;
    logic quarter_rst;
    logic line_phase;
    logic [1:0] quarter_phase;
    logic half_phase;

    clock_gen u_clock_gen (
      .clk_line(clk_line),
      .line_rst_n(line_rst_n),
      .test_mode(test_mode),
      .line_clk(line_clk),
      .half_clk(half_clk),
      .quarter_clk(quarter_clk),
      .line_rst(line_rst),
      .half_rst(half_rst),
      .quarter_rst(quarter_rst),
      .line_phase(line_phase),
      .quarter_phase(quarter_phase),
      .half_phase(half_phase)
    );

    initial begin : load
      #0.001;
      u_clock_gen.sequence_state = type(u_clock_gen.sequence_state)'(start_state[i].sequence_state);
      u_clock_gen.sequence_count = start_state[i].sequence_count;
      u_clock_gen.release_line = start_state[i].release_line;
      u_clock_gen.divider_hold = start_state[i].divider_hold;
      u_clock_gen.release_divided = start_state[i].release_divided;
      u_clock_gen.line_rst = start_state[i].line_rst;
      u_clock_gen.half_rst = start_state[i].half_rst;
      u_clock_gen.quarter_rst = start_state[i].quarter_rst;
      u_clock_gen.half_phase = start_state[i].half_phase;
      u_clock_gen.u_half_flop.state = start_state[i].half_flop;
      u_clock_gen.u_quarter_flop.state = start_state[i].quarter_flop;
      u_clock_gen.mirror_half = start_state[i].mirror_half;
      u_clock_gen.mirror_quarter = start_state[i].mirror_quarter;
      u_clock_gen.mirror_quarter_late = start_state[i].mirror_quarter_late;
      u_clock_gen.u_line_reset_sync.stage = start_state[i].sync_stage;
      u_clock_gen.u_line_reset_sync.rst_n_sync = start_state[i].sync_out;
      u_clock_gen.u_line_reset_retime.stage = start_state[i].retime_stage;
      u_clock_gen.u_line_reset_retime.q = start_state[i].retime_out;
    end

    // shortest phases of the divided clocks in normal running, in clk_line edges
    int half_changed = -1;
    int quarter_changed = -1;
    logic half_was;
    logic quarter_was;
    logic [2:0] resets_was = '0;
    int released_at[3] = '{-1, -1, -1};
    int asserted_at = -1;
    bit phase_reported = 1'b0;

    // sampled at the falling edge, after every flop of the rising edge has settled
    always @(negedge clk_line) begin
      if (edge_count >= JUDGE_FROM) begin
        if (half_changed >= 0 && half_clk !== half_was && edge_count - half_changed < 1) begin
          fail(i, $sformatf("clk_half phase of %0d clk_line cycles at edge %0d", edge_count - half_changed, edge_count));
        end
        if (quarter_changed >= 0 && quarter_clk !== quarter_was && edge_count - quarter_changed < 2) begin
          fail(i, $sformatf("clk_quarter phase of %0d clk_line cycles at edge %0d", edge_count - quarter_changed,
                            edge_count));
        end
        if (half_clk !== half_was) begin
          half_changed = edge_count;
        end
        if (quarter_clk !== quarter_was) begin
          quarter_changed = edge_count;
        end
      end
      half_was = half_clk;
      quarter_was = quarter_clk;

      // the last fall of each domain reset, in rising clk_line edges after the pin rose
      for (int k = 0; k < 3; k++) begin
        if (resets_was[k] === 1'b1 && {line_rst, half_rst, quarter_rst}[2 - k] === 1'b0) begin
          released_at[k] = edge_count - rise_edge;
        end
      end
      if (resets_was[0] !== 1'b1 && line_rst === 1'b1) begin
        asserted_at = edge_count;
      end
      resets_was = {quarter_rst, half_rst, line_rst};

      // after the release the phase outputs follow the divided clocks
      if (rise_edge >= 0 && edge_count - rise_edge >= RELEASE_EDGE) begin
        if (!phase_reported && (quarter_phase !== {~quarter_clk, ~half_clk} || line_phase !== ~half_clk)) begin
          phase_reported = 1'b1;
          fail(i, $sformatf("quarter_phase %b against clk_quarter %b and clk_half %b at edge %0d", quarter_phase,
                            quarter_clk, half_clk, edge_count));
        end
      end
    end

    initial begin : verdict
      wait (edge_count == RUN_EDGES);
      if ({line_rst, half_rst, quarter_rst} !== 3'b000) begin
        fail(i, $sformatf("resets %b%b%b at the end", line_rst, half_rst, quarter_rst));
      end
      if (released_at[0] < 0) begin
        fail(i, "line_rst never asserted");
      end
      if (asserted_at > latest_assertion) begin
        latest_assertion = asserted_at;
      end
      if (released_at[0] != RELEASE_EDGE || released_at[1] != RELEASE_EDGE || released_at[2] != RELEASE_EDGE) begin
        fail(i, $sformatf("last release on edges %0d (line), %0d (half), %0d (quarter) after the pin rose, not %0d",
                          released_at[0], released_at[1], released_at[2], RELEASE_EDGE));
      end
    end
  end

  initial begin : finish
    wait (edge_count == RUN_EDGES);
    #0.1;
    if (errors == 0) begin
      $display("clock_gen power-up: %0d start states, line_rst_n low for %0d clk_line edges, release on edge %0d",
               STATES, RESET_EDGES, RELEASE_EDGE);
      $display("clock_gen power-up: line_rst high from edge %0d after power-up at the latest", latest_assertion);
      $display("CASE PASS");
    end else begin
      $display("clock_gen power-up: %0d errors, %0d of %0d start states failed", errors,
               $countones(state_failed), STATES);
      $display("CASE FAIL");
      $error("clock_gen power-up failed");
    end
    $finish;
  end

endmodule
