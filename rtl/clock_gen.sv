module clock_gen (
  input  logic clk_line,
  input  logic line_rst_n,
  input  logic test_mode,
  output logic line_clk,
  output logic half_clk,
  output logic quarter_clk,
  output logic line_rst,
  output logic half_rst,
  output logic quarter_rst,
  output logic line_phase,
  output logic [1:0] quarter_phase,
  output logic half_phase
);

  typedef enum logic [1:0] {
    SEQUENCE_RESET,
    SEQUENCE_HOLD,
    SEQUENCE_START,
    SEQUENCE_RUN
  } sequence_state_t;

  logic [1:0] line_delay;
  logic line_matched;
  logic half_state;
  logic quarter_state;
  logic half_next_n;
  logic quarter_next_n;
  logic divider_hold;
  logic mirror_half;
  logic mirror_quarter;
  logic mirror_quarter_late;
  logic quarter_edge;
  logic line_reset_n_async;
  logic line_reset_n_held;
  sequence_state_t sequence_state;
  logic [2:0] sequence_count;
  logic release_line;
  logic release_divided;

  // line branch, matched to a divider flop
  // Three buffers take about as long as the divider flop's clock-to-output,
  // so the line branch reaches its mux with the divided clocks.
  BUFx2_ASAP7_75t_SL u_line_delay_0 (
    .A(clk_line),
    .Y(line_delay[0])
  );

  BUFx2_ASAP7_75t_SL u_line_delay_1 (
    .A(line_delay[0]),
    .Y(line_delay[1])
  );

  BUFx4_ASAP7_75t_SL u_line_delay_2 (
    .A(line_delay[1]),
    .Y(line_matched)
  );

  // dividers
  // The flops hold the complement of D. Under hold the half clock stays low
  // and the quarter clock only finishes a high phase that has begun, so the
  // dividers stop with both clocks low and never shorten a pulse.
  assign half_next_n = divider_hold | half_state;
  assign quarter_next_n = divider_hold ? ~(half_state & quarter_state) : half_state ^ quarter_state;

  // The flops drive their muxes directly, with no buffer between: the
  // smallest flop has the shortest clock-to-output at this light load.
  DFFHQNx1_ASAP7_75t_SL u_half_flop (
    .CLK(clk_line),
    .D(half_next_n),
    .QN(half_state)
  );

  DFFHQNx1_ASAP7_75t_SL u_quarter_flop (
    .CLK(clk_line),
    .D(quarter_next_n),
    .QN(quarter_state)
  );

  // clock muxes, bypassed from the matched branch in test mode
  clock_mux u_line_mux (
    .clk_a(line_matched),
    .clk_b(line_matched),
    .select(test_mode),
    .clk_out(line_clk)
  );

  clock_mux u_half_mux (
    .clk_a(half_state),
    .clk_b(line_matched),
    .select(test_mode),
    .clk_out(half_clk)
  );

  clock_mux u_quarter_mux (
    .clk_a(quarter_state),
    .clk_b(line_matched),
    .select(test_mode),
    .clk_out(quarter_clk)
  );

  // line reset synchronizer
  // Two flops without clear follow it, so that its asynchronous assertion
  // reaches no synchronous reset before it has been retimed.
  reset_sync u_line_reset_sync (
    .clk(line_clk),
    .rst_n(line_rst_n),
    .rst_n_sync(line_reset_n_async)
  );

  sync_2ff u_line_reset_retime (
    .clk(line_clk),
    .d(line_reset_n_async),
    .q(line_reset_n_held)
  );

  // divider copy in line_clk
  // Same next-state function and hold as the dividers. Two held cycles bring
  // both to the state with both clocks low from any start, and a third keeps
  // the quarter clock low for two full line cycles before it rises again.
  always_ff @(posedge line_clk) begin
    mirror_half <= ~divider_hold & ~mirror_half;
    mirror_quarter <= divider_hold ? mirror_half & mirror_quarter : ~(mirror_half ^ mirror_quarter);
  end

  assign quarter_phase = {~mirror_quarter, ~mirror_half};
  assign line_phase = ~mirror_half;
  assign quarter_edge = ~mirror_half & ~mirror_quarter & ~divider_hold;

  // divided clock inputs
  // A half or quarter flop that samples a line flop changing on the same edge
  // takes the new value in zero-delay simulation, so every line register read
  // by those flops changes only on line edges where no divided clock rises.
  always_ff @(posedge line_clk) begin
    mirror_quarter_late <= mirror_quarter;
    if (~line_phase | divider_hold) begin
      release_divided <= release_line & line_reset_n_held;
    end
  end

  // reset sequence
  // The hold always runs its three cycles, also when the reset returns
  // during it, because a hold cut short can shorten a low quarter phase.
  always_ff @(posedge line_clk) begin
    case (sequence_state)
      SEQUENCE_RESET: begin
        sequence_count <= '0;
        divider_hold <= line_reset_n_held;
        release_line <= 1'b0;
        if (line_reset_n_held) begin
          sequence_state <= SEQUENCE_HOLD;
        end
      end
      SEQUENCE_HOLD: begin
        sequence_count <= sequence_count + 3'd1;
        if (sequence_count == 3'd2) begin
          sequence_state <= SEQUENCE_START;
          sequence_count <= '0;
          divider_hold <= 1'b0;
        end
      end
      SEQUENCE_START: begin
        if (!line_reset_n_held) begin
          sequence_state <= SEQUENCE_RESET;
        end else if (quarter_edge) begin
          sequence_count <= sequence_count + 3'd1;
          if (sequence_count == 3'd7) begin
            sequence_state <= SEQUENCE_RUN;
            release_line <= 1'b1;
          end
        end
      end
      SEQUENCE_RUN: begin
        if (!line_reset_n_held) begin
          sequence_state <= SEQUENCE_RESET;
          release_line <= 1'b0;
        end
      end
      default: begin
        sequence_state <= SEQUENCE_RESET;
        sequence_count <= '0;
        divider_hold <= 1'b0;
        release_line <= 1'b0;
      end
    endcase
  end

  // domain resets, released together on the next quarter edge
  always_ff @(posedge line_clk) begin
    line_rst <= ~release_line | (line_rst & ~quarter_edge);
  end

  always_ff @(posedge half_clk) begin
    half_phase <= mirror_quarter_late;
    half_rst <= ~release_divided | (half_rst & ~half_phase);
  end

  always_ff @(posedge quarter_clk) begin
    quarter_rst <= ~release_divided;
  end

endmodule
