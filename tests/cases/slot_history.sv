`ifndef SLOT_INDEXES
`define SLOT_INDEXES 256
`endif

package slot_history_pkg;

  localparam int PORTS = 16;
  localparam int INDEXES = `SLOT_INDEXES;
  localparam int HISTORY_KEEP = 32;
`ifdef SLOT_TRIM_EARLY
  localparam int TRIM_ABOVE = HISTORY_KEEP - 1;
`else
  localparam int TRIM_ABOVE = HISTORY_KEEP;
`endif

  typedef struct {
    longint t;
    logic [63:0] value;
    bit certain;
  } slot_write_t;

  // the scoreboard's storage and the way it writes, trims, marks and reads it
  class slot_history;
    slot_write_t history[PORTS][INDEXES][$];
    longint now;

    function new();
      now = 0;
    endfunction

    function void record_write(input int p, input int index, input logic [63:0] value, input bit certain);
      slot_write_t w;
      w.t = now;
      w.value = value;
      w.certain = certain;
      history[p][index].push_back(w);
      if (history[p][index].size() > TRIM_ABOVE) begin
        void'(history[p][index].pop_front());
      end
    endfunction

    function void line_reset(input longint asserted);
      for (int p = 0; p < PORTS; p++) begin
        for (int a = 0; a < INDEXES; a++) begin
          foreach (history[p][a][i]) begin
            if (history[p][a][i].t > asserted) begin
              history[p][a][i].certain = 0;
            end
          end
        end
      end
    endfunction

    function void slot_values(input int s, input int a, input longint t_sure, ref logic [63:0] values[$],
                              ref bit unknown);
      int last;
      last = -1;
      foreach (history[s][a][i]) begin
        if (history[s][a][i].t <= t_sure && history[s][a][i].certain) begin
          last = i;
        end
      end
      if (last < 0) begin
        unknown = 1;
      end else begin
        values.push_back(history[s][a][last].value);
      end
      for (int i = last + 1; i < history[s][a].size(); i++) begin
        if (history[s][a][i].t <= t_sure) begin
          values.push_back(history[s][a][i].value);
        end
      end
    endfunction
  endclass

endpackage

module slot_history_case;
  import slot_history_pkg::*;

  function automatic logic [63:0] written(input int p, input int a, input int n);
    return {16'(p), 16'(a), 32'(n)};
  endfunction

  function automatic int writes_to(input int p, input int a);
    return (p + a) % 3 == 0 ? 40 : (p + a) % 3 == 1 ? 5 : 0;
  endfunction

  initial begin
    slot_history store;
    logic [63:0] values[$];
    bit unknown;
    int errors;
    int kept;
    int first;
    int count;
    store = new();
    errors = 0;

    // writes: 40 to a third of the slots, 5 to another third, none to the rest
    for (int n = 0; n < 40; n++) begin
      store.now = n;
      for (int p = 0; p < PORTS; p++) begin
        for (int a = 0; a < INDEXES; a++) begin
          if (n < writes_to(p, a)) begin
            store.record_write(p, a, written(p, a, n), 1'b1);
          end
        end
      end
    end

    // sizes and indexed reads
    for (int p = 0; p < PORTS; p++) begin
      for (int a = 0; a < INDEXES; a++) begin
        kept = writes_to(p, a) < HISTORY_KEEP ? writes_to(p, a) : HISTORY_KEEP;
        first = writes_to(p, a) - kept;
        if (store.history[p][a].size() != kept) begin
          errors++;
          if (errors < 10) begin
            $display("slot %0d/%0d keeps %0d writes, expected %0d", p, a, store.history[p][a].size(), kept);
          end
        end
        for (int i = 0; i < store.history[p][a].size(); i++) begin
          if (store.history[p][a][i].value !== written(p, a, first + i) || store.history[p][a][i].t != first + i) begin
            errors++;
          end
        end
      end
    end

    // foreach over one queue
    count = 0;
    foreach (store.history[5][1][i]) begin
      if (store.history[5][1][i].value !== written(5, 1, 8 + i)) begin
        errors++;
      end
      count++;
    end
    if (count != HISTORY_KEEP) begin
      $display("foreach visits %0d writes of slot 5/1, expected %0d", count, HISTORY_KEEP);
      errors++;
    end

    // marks written through foreach, then the reads of the scoreboard
    store.line_reset(35);
    values.delete();
    unknown = 0;
    store.slot_values(5, 1, 36, values, unknown);
    if (unknown || values.size() != 2 || values[0] !== written(5, 1, 35) || values[1] !== written(5, 1, 36)) begin
      $display("slot 5/1 gives %p, unknown %0d, expected the writes of cycles 35 and 36", values, unknown);
      errors++;
    end
    values.delete();
    unknown = 0;
    store.slot_values(2, 2, 39, values, unknown);
    if (unknown || values.size() != 1 || values[0] !== written(2, 2, 4)) begin
      $display("slot 2/2 gives %p, unknown %0d, expected the write of cycle 4", values, unknown);
      errors++;
    end
    values.delete();
    unknown = 0;
    store.slot_values(0, 2, 39, values, unknown);
    if (!unknown || values.size() != 0) begin
      $display("slot 0/2 was never written but gives %p, unknown %0d", values, unknown);
      errors++;
    end

    $display("slot history with %0d ports and %0d indexes: %0d errors", PORTS, INDEXES, errors);
    if (errors > 0) begin
      $error("CASE FAIL");
    end else begin
      $display("CASE PASS");
    end
    $finish;
  end

endmodule
