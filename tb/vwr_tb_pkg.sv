package vwr_tb_pkg;

  import vwr_pkg::*;

  // implementation figures that the checks use
  localparam int DEPTH = 2;
  localparam int FILL_MAX = DEPTH - 2;
  localparam int LATENCY_LIMIT = 18;
  localparam int VISIBLE_AFTER = 15;
  localparam int FIRST_ENTRY_CYCLE = 18;
  localparam int RESET_SEQUENCE = 41;
  localparam int TX_IDLE_AFTER_LINE_RESET = 5;
  // from an unknown state the reset sequence can spend eight edges in its hold before it clears
  // release_line, and a closed port gate opens one edge after line_rst
  localparam int TX_IDLE_AFTER_POWER_UP = 13;
  localparam int HISTORY_KEEP = 32;
  localparam int MESSAGE_LIMIT = 40;

  // bounds, in line cycles of the fill-0 pin timeline, on where an enable or disable written over APB
  // can first act: after the access starts and before the pipeline has passed its answer
  localparam int ACT_EARLIEST = 10;
  localparam int ACT_LATEST = 40;

  // counter numbers, in register order from RX_SLOTS
  localparam int CNT_RX_SLOTS = 0;
  localparam int CNT_TX_SLOTS = 1;
  localparam int CNT_HEADER = 2;
  localparam int CNT_CRC = 3;
  localparam int CNT_FRAME = 4;
  localparam int CNT_PARITY = 5;
  localparam int CNT_CONFLICT = 6;
  localparam int CNT_SCHEDULE = 7;
  localparam int CNT_TX_FRAMES = 8;

  typedef enum int {
    PORT_OFF,
    PORT_STARTING,
    PORT_RUN,
    PORT_STOPPING
  } port_mode_e;

  // entry roles in a running design cycle
  typedef enum int {
    ROLE_FREE,
    ROLE_START,
    ROLE_SLOT,
    ROLE_IGNORED,
    ROLE_BAD_OUTSIDE,
    ROLE_REFUSED_START
  } entry_role_e;

  typedef struct {
    longint t;
    logic [63:0] value;
    bit certain;
  } slot_write_t;

  typedef struct packed {
    logic mark;
    logic [31:0] data;
  } link_word_t;

  function automatic logic [31:0] header_word(input int first, input int count);
    logic [23:0] fields;
    fields = {HEADER_CODE, first[7:0], count[7:0]};
    return {fields, header_crc8(fields)};
  endfunction

  function automatic logic [31:0] entry_word(input bit valid, input int source, input int address,
                                             input int write_index, input bit start, input bit finish,
                                             input int count);
    logic [31:0] entry;
    entry = {valid, source[3:0], address[7:0], write_index[7:0], start, finish, count[7:0], 1'b0};
    entry[0] = ^entry[31:1];
    return entry;
  endfunction

  function automatic bit parity_ok(input logic [31:0] entry);
    return (^entry) == 1'b0;
  endfunction

  function automatic longint wrap(input longint value, input longint modulus);
    longint r;
    r = value % modulus;
    if (r < 0) begin
      r = r + modulus;
    end
    return r;
  endfunction

  function automatic string counter_name(input int k);
    case (k)
      CNT_RX_SLOTS: return "RX_SLOTS";
      CNT_TX_SLOTS: return "TX_SLOTS";
      CNT_HEADER: return "HEADER_ERRORS";
      CNT_CRC: return "CRC_ERRORS";
      CNT_FRAME: return "FRAME_ERRORS";
      CNT_PARITY: return "PARITY_ERRORS";
      CNT_CONFLICT: return "CONFLICTS";
      CNT_SCHEDULE: return "SCHEDULE_ERRORS";
      default: return "TX_FRAMES";
    endcase
  endfunction

  // receive-side stimulus: one word queue per port, and endless frame streams
  class vwr_link_source;

    link_word_t queue[PORTS][$];
    bit stream_on[PORTS];
    int stream_first[PORTS];
    int stream_count[PORTS];
    int stream_step[PORTS];
    int stream_gap[PORTS];
    int stream_spread[PORTS];
    int stream_frames[PORTS];
    int stream_low[PORTS];
    int stream_high[PORTS];

    function new();
      for (int p = 0; p < PORTS; p++) begin
        stream_on[p] = 0;
        stream_first[p] = 0;
        stream_count[p] = 1;
        stream_step[p] = 0;
        stream_gap[p] = 0;
        stream_spread[p] = 0;
        stream_frames[p] = 0;
        stream_low[p] = 0;
        stream_high[p] = 255;
      end
    endfunction

    function logic [63:0] random_slot();
      return {$urandom(), $urandom()};
    endfunction

    function void push_word(input int p, input logic mark, input logic [31:0] data);
      link_word_t w;
      w.mark = mark;
      w.data = data;
      queue[p].push_back(w);
    endfunction

    function void push_idle(input int p, input int count);
      for (int i = 0; i < count; i++) begin
        push_word(p, 1'b0, 32'h0);
      end
    endfunction

    function void push_words(input int p, input link_word_t words[$]);
      foreach (words[i]) begin
        queue[p].push_back(words[i]);
      end
    endfunction

    // a frame under the given header word, with fresh payload and its CRC word
    function void frame_words(input logic [31:0] header, input int count, ref link_word_t words[$]);
      logic [15:0] crc;
      logic [63:0] value;
      link_word_t w;
      words.delete();
      crc = crc16_word(CRC16_INIT, header);
      w.mark = 1'b1;
      w.data = header;
      words.push_back(w);
      for (int k = 0; k < count; k++) begin
        value = random_slot();
        w.mark = 1'b0;
        w.data = value[63:32];
        words.push_back(w);
        crc = crc16_word(crc, w.data);
        w.data = value[31:0];
        words.push_back(w);
        crc = crc16_word(crc, w.data);
      end
      w.mark = 1'b0;
      w.data = {16'h0, crc};
      words.push_back(w);
    endfunction

    function void push_frame(input int p, input int first, input int count);
      link_word_t words[$];
      frame_words(header_word(first, count), count, words);
      push_words(p, words);
    endfunction

    // frames of at most size slots over total indices from first
    function void preload(input int p, input int first, input int total, input int size);
      int done;
      int n;
      done = 0;
      while (done < total) begin
        n = total - done < size ? total - done : size;
        push_frame(p, (first + done) % 256, n);
        done += n;
      end
    endfunction

    function void stream(input int p, input int first, input int count, input int step, input int gap,
                         input int low, input int high);
      stream_first[p] = first;
      stream_count[p] = count;
      stream_step[p] = step;
      stream_gap[p] = gap;
      stream_low[p] = low;
      stream_high[p] = high;
      stream_on[p] = 1;
    endfunction

    function link_word_t next_word(input int p);
      link_word_t w;
      if (stream_on[p] && queue[p].size() < 2 * stream_count[p] + 2 + stream_gap[p] + 8) begin
        push_frame(p, stream_first[p], stream_count[p]);
        push_idle(p, stream_gap[p] + stream_frames[p] % (stream_spread[p] + 1));
        stream_frames[p]++;
        stream_first[p] = (stream_first[p] + stream_step[p]) % 256;
        if (stream_first[p] > stream_high[p] || stream_first[p] < stream_low[p]) begin
          stream_first[p] = stream_low[p];
        end
      end
      if (queue[p].size() > 0) begin
        return queue[p].pop_front();
      end
      w.mark = 1'b0;
      w.data = 32'h0;
      return w;
    endfunction

    function bit empty();
      for (int p = 0; p < PORTS; p++) begin
        if (queue[p].size() > 0 || stream_on[p]) begin
          return 0;
        end
      end
      return 1;
    endfunction

  endclass

  // a frame seen at the transmit pins, kept until every output has passed its positions
  class vwr_seen_frame;
    int port;
    int start;
    int slots;
    int fill;
    logic [31:0] header;
    logic [31:0] words[$];
    longint times[$];
  endclass

  class vwr_scoreboard;

    int errors;
    longint now;
    bit verbose;

    // block setup as written over APB
    int cycle_len;
    int rx_fill[PORTS];
    int tx_fill[PORTS];
    logic [31:0] schedule[PORTS][256];
    bit schedule_known[PORTS][256];

    // design-cycle phase: the line cycle, modulo 2L, of entry 0's first word at fill 0
    longint phase;
    bit phase_known;
    longint phase_options[$];

    // running design cycle of each output
    entry_role_e role[PORTS][256];
    int frame_count[PORTS][256];
    int next_start[PORTS][256];
    int outside_parity[PORTS];
    int outside_schedule[PORTS];
    bit table_ok[PORTS];

    // transmit runs: the cycles of the enabling and disabling writes, the frames sent since
    longint enable_low[PORTS];
    longint enable_high[PORTS];
    longint disable_low[PORTS];
    longint disable_high[PORTS];
    int run_frames[PORTS];
    longint last_end[PORTS];

    // receive model
    port_mode_e rx_mode[PORTS];
    int rx_state[PORTS];
    int rx_index[PORTS];
    int rx_left[PORTS];
    logic [31:0] rx_high[PORTS];
    bit rx_have_high[PORTS];
    logic [15:0] rx_crc[PORTS];
    bit rx_maybe[PORTS];
    slot_write_t history[PORTS][256][$];
    longint history_writes[PORTS][256];

    // counter expectations since the last clear
    longint count_min[PORTS][COUNTERS];
    longint count_max[PORTS][COUNTERS];

    // transmit monitor
    port_mode_e tx_mode[PORTS];
    bit tx_finished[PORTS];
    longint idle_from;
    int mon_state[PORTS];
    int mon_expect[PORTS];
    int mon_start[PORTS];
    int mon_slots[PORTS];
    logic [31:0] mon_header[PORTS];
    logic [31:0] mon_words[PORTS][$];
    longint mon_times[PORTS][$];
    vwr_seen_frame pending[$];

    // position times (line cycle of the entry's first word at fill 0) of each output's recent frames
    longint span_first[PORTS][$];
    longint span_last[PORTS][$];
    longint next_header[PORTS];
    bit next_known[PORTS];
    bit monitor_on;

    // statistics
    bit window_on;
    longint window_start;
    longint window_end;
    longint window_words;
    longint window_slots;
    longint frames_seen;
    longint frames_matched;
    longint slots_compared;
    longint slots_unknown;
    longint slots_ambiguous;
    longint frames_port[PORTS];

    function new();
      errors = 0;
      now = 0;
      verbose = 0;
      cycle_len = 256;
      phase = 0;
      phase_known = 0;
      idle_from = 0;
      monitor_on = 0;
      window_on = 0;
      window_start = 0;
      window_end = 0;
      window_words = 0;
      window_slots = 0;
      frames_seen = 0;
      frames_matched = 0;
      slots_compared = 0;
      slots_unknown = 0;
      slots_ambiguous = 0;
      for (int p = 0; p < PORTS; p++) begin
        rx_fill[p] = 0;
        tx_fill[p] = 0;
        for (int e = 0; e < 256; e++) begin
          schedule[p][e] = 32'h0;
          schedule_known[p][e] = 0;
          role[p][e] = ROLE_FREE;
          frame_count[p][e] = 0;
          history_writes[p][e] = 0;
          next_start[p][e] = -1;
        end
        outside_parity[p] = 0;
        outside_schedule[p] = 0;
        table_ok[p] = 0;
        rx_mode[p] = PORT_OFF;
        rx_state[p] = 0;
        rx_index[p] = 0;
        rx_left[p] = 0;
        rx_high[p] = 32'h0;
        rx_have_high[p] = 0;
        rx_crc[p] = 16'h0;
        rx_maybe[p] = 0;
        tx_mode[p] = PORT_OFF;
        tx_finished[p] = 0;
        enable_low[p] = 0;
        enable_high[p] = 0;
        disable_low[p] = 0;
        disable_high[p] = 0;
        run_frames[p] = 0;
        last_end[p] = 0;
        mon_state[p] = 0;
        mon_expect[p] = 0;
        mon_start[p] = 0;
        mon_slots[p] = 0;
        mon_header[p] = 32'h0;
        next_header[p] = 0;
        next_known[p] = 0;
        frames_port[p] = 0;
        for (int k = 0; k < COUNTERS; k++) begin
          count_min[p][k] = 0;
          count_max[p][k] = 0;
        end
      end
    endfunction

    function void fail(input string message);
      errors++;
      if (errors <= MESSAGE_LIMIT) begin
        $display("BENCH FAIL: cycle %0d: %s", now, message);
      end
    endfunction

    function void count_add(input int p, input int k, input int certain, input int maybe);
      count_min[p][k] += certain;
      count_max[p][k] += certain + maybe;
    endfunction

    function void counters_cleared(input int p);
      settle(1);
      for (int k = 0; k < COUNTERS; k++) begin
        count_min[p][k] = 0;
        count_max[p][k] = 0;
      end
    endfunction

    // schedule image

    function void set_entry(input int o, input int e, input logic [31:0] value);
      schedule[o][e] = value;
      schedule_known[o][e] = 1;
      table_ok[o] = 0;
    endfunction

    // the phase becomes known once a single option is left
    function void set_phase_options(input longint options[$]);
      phase_options.delete();
      foreach (options[i]) begin
        bit seen;
        seen = 0;
        foreach (phase_options[j]) begin
          if (phase_options[j] == options[i]) begin
            seen = 1;
          end
        end
        if (!seen) begin
          phase_options.push_back(options[i]);
        end
      end
      phase_known = phase_options.size() == 1;
      if (phase_known) begin
        phase = phase_options[0];
      end
    endfunction

    // A new L takes effect when the position next returns to 0 under the old L. The write acts
    // between the cycles low and high, so the first entry 0 of the new L is at the pins at one of
    // the old entry-0 times from low to one old design cycle after high.
    function void set_cycle_len(input int length, input longint low, input longint high);
      longint options[$];
      longint t;
      if (phase_known) begin
        t = low + wrap(phase - low, 2 * cycle_len);
        while (t <= high + 2 * cycle_len + FIRST_ENTRY_CYCLE + 8) begin
          options.push_back(wrap(t, 2 * length));
          t += 2 * cycle_len;
        end
      end
      cycle_len = length;
      set_phase_options(options);
      for (int o = 0; o < PORTS; o++) begin
        table_ok[o] = 0;
      end
    endfunction

    // entry 0 of the first design cycle is at the pins FIRST_ENTRY_CYCLE cycles after the release edge,
    // which is RESET_SEQUENCE rising edges after the release is taken
    function void line_released(input longint cycle, input bit near_edge);
      longint options[$];
      for (int d = near_edge ? -1 : 0; d <= (near_edge ? 1 : 0); d++) begin
        options.push_back(wrap(cycle + d + RESET_SEQUENCE + FIRST_ENTRY_CYCLE, 2 * cycle_len));
      end
      set_phase_options(options);
    endfunction

    // walks one design cycle of output o by the frame rules of the schedule
    function void build_table(input int o);
      bit in_frame;
      int left;
      int count;
      bit previous_open;
      logic [31:0] entry;
      int starts[$];

      outside_parity[o] = 0;
      outside_schedule[o] = 0;
      for (int c = 0; c < cycle_len; c++) begin
        if (!schedule_known[o][c]) begin
          fail($sformatf("bench: output %0d enabled with entry %0d never written", o, c));
        end
      end
      entry = schedule[o][cycle_len - 1];
      previous_open = !entry[ENTRY_VALID] || !parity_ok(entry);
      in_frame = 0;
      left = 0;
      count = 0;
      for (int c = 0; c < cycle_len; c++) begin
        entry = schedule[o][c];
        frame_count[o][c] = 0;
        if (in_frame) begin
          role[o][c] = ROLE_SLOT;
          left--;
          if (left == 0) begin
            in_frame = 0;
          end
        end else if (!parity_ok(entry)) begin
          role[o][c] = ROLE_BAD_OUTSIDE;
          outside_parity[o]++;
        end else if (!entry[ENTRY_VALID]) begin
          role[o][c] = ROLE_FREE;
        end else if (entry[ENTRY_START] && previous_open && entry[ENTRY_COUNT_HI:ENTRY_COUNT_LO] != 0) begin
          count = entry[ENTRY_COUNT_HI:ENTRY_COUNT_LO];
          if (c + count > cycle_len) begin
            fail($sformatf("bench: output %0d frame at entry %0d wraps the design cycle", o, c));
          end
          role[o][c] = ROLE_START;
          frame_count[o][c] = count;
          left = count - 1;
          in_frame = left > 0;
          starts.push_back(c);
        end else if (entry[ENTRY_START]) begin
          role[o][c] = ROLE_REFUSED_START;
          outside_schedule[o]++;
        end else begin
          role[o][c] = ROLE_IGNORED;
        end
        previous_open = !entry[ENTRY_VALID] || !parity_ok(entry);
      end
      for (int c = 0; c < cycle_len; c++) begin
        next_start[o][c] = -1;
      end
      if (starts.size() > 0) begin
        for (int c = 0; c < cycle_len; c++) begin
          int pick;
          pick = starts[0] + cycle_len;
          foreach (starts[i]) begin
            if (starts[i] > c && starts[i] < pick) begin
              pick = starts[i];
            end
          end
          next_start[o][c] = pick;
        end
      end
      table_ok[o] = 1;
    endfunction

    function void refresh_tables();
      for (int o = 0; o < PORTS; o++) begin
        if (!table_ok[o] && tx_mode[o] != PORT_OFF) begin
          build_table(o);
        end
      end
    endfunction

    // position of the entry whose first word is at the pins at t (fill 0), or -1 between entries
    function int position(input longint t);
      if (wrap(t - phase, 2) != 0) begin
        return -1;
      end
      return int'(wrap(t - phase, 2 * cycle_len) / 2);
    endfunction

    // Walks the entries of output o that a transmitter outside a frame uses from pin time first
    // up to last, by the frame rules of the schedule, and returns the time of the entry that opens
    // a frame, or -1. The first entry after a start (fresh) opens nothing and counts no schedule
    // error, but its parity counts.
    // Errors of entries before split are certain, the others may or may not be counted.
    function longint outside_walk(input int o, input longint first, input longint last, input bit fresh,
                                  input longint split, ref int parity[2], ref int schedule_errors[2]);
      bit previous_free;
      logic [31:0] entry;
      int late;
      previous_free = 0;
      parity = '{0, 0};
      schedule_errors = '{0, 0};
      for (longint t = first; t <= last; t += 2) begin
        entry = schedule[o][position(t)];
        late = t >= split;
        if (fresh && t == first) begin
          if (!parity_ok(entry)) begin
            parity[late]++;
          end
          previous_free = !entry[ENTRY_VALID] || !parity_ok(entry);
        end else if (!parity_ok(entry)) begin
          parity[late]++;
          previous_free = 1;
        end else if (!entry[ENTRY_VALID]) begin
          previous_free = 1;
        end else if (entry[ENTRY_START] && previous_free && entry[ENTRY_COUNT_HI:ENTRY_COUNT_LO] != 0) begin
          return t;
        end else begin
          if (entry[ENTRY_START]) begin
            schedule_errors[late]++;
          end
          previous_free = 0;
        end
      end
      return -1;
    endfunction

    // Errors of the entries used outside frames before a frame that opens at pin time t. Before the
    // first frame of a run the first entry used is known only to lie in the enable's window, so
    // every start in that window whose walk opens this frame is taken.
    function bit frame_opened(input int o, input longint t);
      int parity[2];
      int schedule_errors[2];
      int low[2];
      int high[2];
      int options;
      longint first;
      if (run_frames[o] > 0) begin
        if (outside_walk(o, last_end[o] + 2, t, 0, t + 2, parity, schedule_errors) != t) begin
          fail($sformatf("output %0d: frame at entry %0d, but the schedule opens another frame first", o, position(t)));
          return 0;
        end
        count_add(o, CNT_PARITY, parity[0], 0);
        count_add(o, CNT_SCHEDULE, schedule_errors[0], 0);
        return 1;
      end
      options = 0;
      low = '{1 << 30, 1 << 30};
      high = '{0, 0};
      first = enable_low[o] + ACT_EARLIEST;
      first += wrap(phase - first, 2);
      for (longint s = first; s <= enable_high[o] + ACT_LATEST && s < t; s += 2) begin
        if (outside_walk(o, s, t, 1, t + 2, parity, schedule_errors) == t) begin
          options++;
          low[0] = parity[0] < low[0] ? parity[0] : low[0];
          high[0] = parity[0] > high[0] ? parity[0] : high[0];
          low[1] = schedule_errors[0] < low[1] ? schedule_errors[0] : low[1];
          high[1] = schedule_errors[0] > high[1] ? schedule_errors[0] : high[1];
        end
      end
      if (options == 0) begin
        fail($sformatf("output %0d: first frame after the enable at entry %0d (cycle %0d), not at the first usable frame start after the enable at cycles %0d to %0d",
                       o, position(t), t, enable_low[o], enable_high[o]));
        return 0;
      end
      count_add(o, CNT_PARITY, low[0], high[0] - low[0]);
      count_add(o, CNT_SCHEDULE, low[1], high[1] - low[1]);
      return 1;
    endfunction

    // errors of the entries used outside frames between the last frame of a run and its stop
    function void run_stopped(input int o);
      int parity[2];
      int schedule_errors[2];
      longint first;
      longint last;
      if (run_frames[o] > 0) begin
        first = last_end[o] + 2;
      end else begin
        first = enable_low[o] + ACT_EARLIEST;
        first += wrap(phase - first, 2);
      end
      last = disable_high[o] + ACT_LATEST;
      if (phase_known && last >= first) begin
        void'(outside_walk(o, first, last, 0, run_frames[o] > 0 ? disable_low[o] + ACT_EARLIEST : first, parity,
                           schedule_errors));
        count_add(o, CNT_PARITY, parity[0], parity[1]);
        count_add(o, CNT_SCHEDULE, schedule_errors[0], schedule_errors[1]);
      end
      run_frames[o] = 0;
    endfunction

    // receive model, one call per port and line cycle

    function void record_write(input int p, input int index, input logic [63:0] value, input bit certain);
      slot_write_t w;
      longint kept;
      w.t = now;
      w.value = value;
      w.certain = certain;
      history[p][index].push_back(w);
      if (history[p][index].size() > HISTORY_KEEP) begin
        void'(history[p][index].pop_front());
      end

      // The queue length is held to a plain count of the writes, because Verilator 5.046 keeps only the
      // last entry of a queue in an array with a dimension that is not a power of two.
      history_writes[p][index]++;
      kept = history_writes[p][index] < HISTORY_KEEP ? history_writes[p][index] : HISTORY_KEEP;
      if (history[p][index].size() != kept) begin
        fail($sformatf("bench: slot history of port %0d index %0d holds %0d entries after %0d writes", p, index,
                       history[p][index].size(), history_writes[p][index]));
      end

      count_add(p, CNT_RX_SLOTS, certain ? 1 : 0, certain ? 0 : 1);
    endfunction

    function void rx_header(input int p, input logic [31:0] word);
      bit maybe;
      bit good;
      maybe = rx_mode[p] != PORT_RUN;
      if (rx_mode[p] == PORT_OFF) begin
        rx_state[p] = 0;
        return;
      end
      good = word[31:24] == HEADER_CODE && word[7:0] == header_crc8(word[31:8]) && word[15:8] != 8'h00;
      if (!good) begin
        count_add(p, CNT_HEADER, maybe ? 0 : 1, maybe ? 1 : 0);
        rx_state[p] = 0;
        return;
      end
      rx_state[p] = 1;
      rx_maybe[p] = maybe;
      rx_index[p] = word[23:16];
      rx_left[p] = word[15:8];
      rx_have_high[p] = 0;
      rx_crc[p] = crc16_word(CRC16_INIT, word);
    endfunction

    function void rx_word(input int p, input logic [31:0] word, input logic mark);
      if (mark === 1'b1) begin
        if (rx_state[p] != 0) begin
          count_add(p, CNT_FRAME, rx_maybe[p] ? 0 : 1, rx_maybe[p] ? 1 : 0);
          rx_state[p] = 0;
        end
        rx_header(p, word);
      end else if (rx_state[p] == 1) begin
        rx_crc[p] = crc16_word(rx_crc[p], word);
        if (!rx_have_high[p]) begin
          rx_high[p] = word;
          rx_have_high[p] = 1;
        end else begin
          record_write(p, rx_index[p], {rx_high[p], word}, !rx_maybe[p]);
          rx_index[p] = (rx_index[p] + 1) % 256;
          rx_have_high[p] = 0;
          rx_left[p]--;
          if (rx_left[p] == 0) begin
            rx_state[p] = 2;
          end
        end
      end else if (rx_state[p] == 2) begin
        if (word !== {16'h0, rx_crc[p]}) begin
          count_add(p, CNT_CRC, rx_maybe[p] ? 0 : 1, rx_maybe[p] ? 1 : 0);
        end
        rx_state[p] = 0;
      end
    endfunction

    // a line reset may or may not have finished the writes of the last few cycles
    function void line_reset(input longint asserted);
      settle(1);
      for (int p = 0; p < PORTS; p++) begin
        for (int a = 0; a < 256; a++) begin
          foreach (history[p][a][i]) begin
            if (history[p][a][i].t > asserted - 2 * LATENCY_LIMIT) begin
              history[p][a][i].certain = 0;
            end
          end
        end
        rx_mode[p] = PORT_OFF;
        rx_state[p] = 0;
        tx_mode[p] = PORT_OFF;
        tx_finished[p] = 0;
        rx_fill[p] = 0;
        tx_fill[p] = 0;
        mon_state[p] = 0;
        next_known[p] = 0;
        run_frames[p] = 0;
        counters_cleared(p);
      end
      idle_from = asserted + TX_IDLE_AFTER_LINE_RESET;
      cycle_len = 256;
      phase_known = 0;
      phase_options.delete();
      for (int o = 0; o < PORTS; o++) begin
        table_ok[o] = 0;
      end
    endfunction

    // expected slot values

    // every value that output o may see at t_tx for slot a of port s: the last write that it can see,
    // and any write after that which the receiver may or may not have made
    function void slot_values(input int s, input int a, input longint t_tx, input int fills,
                              ref logic [63:0] values[$], ref bit unknown);
      longint t_sure;
      int last;
      t_sure = t_tx - VISIBLE_AFTER - 2 * fills;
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

    // 2 for a bank request, 0 for none: only an entry inside a frame that was sent requests
    function int request_kind(input int o, input int c, input longint position_time);
      logic [31:0] entry;
      entry = schedule[o][c];
      if (!entry[ENTRY_VALID] || !parity_ok(entry)) begin
        return 0;
      end
      foreach (span_first[o][i]) begin
        if (position_time >= span_first[o][i] && position_time <= span_last[o][i]) begin
          return 2;
        end
      end
      return 0;
    endfunction

    function void expected_slot(input int o, input int c, input longint t_tx, input int fill,
                                ref logic [63:0] values[$], ref bit unknown, ref int conflict_sure,
                                ref int conflict_maybe);
      logic [31:0] entry;
      logic [31:0] other;
      int source;
      int address;
      int addresses[$];
      bit decided;
      int kind;

      entry = schedule[o][c];
      if (!parity_ok(entry) || !entry[ENTRY_VALID]) begin
        values.push_back(64'h0);
        return;
      end
      source = entry[ENTRY_SOURCE_HI:ENTRY_SOURCE_LO];
      address = entry[ENTRY_ADDR_HI:ENTRY_ADDR_LO];
      decided = 0;
      for (int p = 0; p < o && !decided; p++) begin
        other = schedule[p][c];
        kind = request_kind(p, c, t_tx - 2 * fill);
        if (kind > 0 && other[ENTRY_SOURCE_HI:ENTRY_SOURCE_LO] == source && other[ENTRY_ADDR_LO] == entry[ENTRY_ADDR_LO]) begin
          addresses.push_back(other[ENTRY_ADDR_HI:ENTRY_ADDR_LO]);
          if (kind == 2) begin
            decided = 1;
          end
          if (other[ENTRY_ADDR_HI:ENTRY_ADDR_LO] != address) begin
            if (kind == 2 && addresses.size() == 1) begin
              conflict_sure++;
            end else begin
              conflict_maybe = 1;
            end
          end
        end
      end
      if (!decided) begin
        addresses.push_back(address);
      end
      foreach (addresses[i]) begin
        slot_values(source, addresses[i], t_tx, rx_fill[source] + fill, values, unknown);
      end
    endfunction

    // transmit monitor, one call per port and line cycle

    function void frame_done(input int o);
      vwr_seen_frame f;
      f = new();
      f.port = o;
      f.start = mon_start[o];
      f.slots = mon_slots[o];
      f.fill = tx_fill[o];
      f.header = mon_header[o];
      f.words = mon_words[o];
      f.times = mon_times[o];
      pending.push_back(f);
    endfunction

    // evaluates the frames whose positions every output has passed
    function void settle(input bit all);
      while (pending.size() > 0) begin
        if (!all && pending[0].times[pending[0].times.size() - 1] + 4 * FILL_MAX + 8 > now) begin
          break;
        end
        evaluate(pending.pop_front());
      end
    endfunction

    function void evaluate(input vwr_seen_frame f);
      logic [15:0] crc;
      logic [63:0] seen;
      logic [63:0] values[$];
      bit unknown;
      bit match;
      bit hit;
      bit ambiguous;
      int sure;
      int maybe;
      int parity_errors;
      int schedule_errors;
      int conflicts_sure;
      int conflicts_maybe;
      int c;
      int n;
      int o;
      logic [31:0] entry;
      logic [31:0] crc_word;

      o = f.port;
      n = f.slots;
      crc = crc16_word(CRC16_INIT, f.header);
      for (int i = 0; i < 2 * n; i++) begin
        crc = crc16_word(crc, f.words[i]);
      end
      crc_word = f.words[2 * n];
      match = 1;
      if (crc_word !== {16'h0, crc}) begin
        fail($sformatf("output %0d frame at %0d: CRC word %h, expected %h", o, f.times[0] - 1, crc_word, {16'h0, crc}));
        match = 0;
      end

      parity_errors = 0;
      schedule_errors = 0;
      conflicts_sure = 0;
      conflicts_maybe = 0;
      for (int k = 0; k < n; k++) begin
        c = f.start + k;
        entry = schedule[o][c];
        if (!parity_ok(entry)) begin
          parity_errors++;
        end else if (!entry[ENTRY_VALID] || entry[ENTRY_END] != (k == n - 1)) begin
          schedule_errors++;
        end
        if (!phase_known) begin
          continue;
        end
        values.delete();
        unknown = 0;
        sure = 0;
        maybe = 0;
        expected_slot(o, c, f.times[2 * k], f.fill, values, unknown, sure, maybe);
        conflicts_sure += sure;
        conflicts_maybe += maybe;
        seen = {f.words[2 * k], f.words[2 * k + 1]};
        hit = 0;
        ambiguous = 0;
        foreach (values[i]) begin
          if (seen === values[i]) begin
            hit = 1;
          end
          if (values[i] !== values[0]) begin
            ambiguous = 1;
          end
        end
        slots_compared++;
        if (unknown) begin
          slots_unknown++;
          match = 0;
        end else if (!hit) begin
          fail($sformatf("output %0d slot %0d (entry %0d, first word at %0d): %h, expected %h%s", o, k, c,
                         f.times[2 * k], seen, values.size() > 0 ? values[values.size() - 1] : 64'h0,
                         values.size() > 1 ? " or an older value" : ""));
          match = 0;
        end else if (ambiguous) begin
          slots_ambiguous++;
        end
      end

      if (verbose) begin
        $display("%0d: output %0d frame at entry %0d, %0d slots, conflicts %0d sure %0d open, modes %p", now, o,
                 f.start, n, conflicts_sure, conflicts_maybe, tx_mode);
      end
      frames_seen++;
      frames_port[o]++;
      count_add(o, CNT_TX_FRAMES, 1, 0);
      count_add(o, CNT_TX_SLOTS, n, 0);
      count_add(o, CNT_PARITY, parity_errors, 0);
      count_add(o, CNT_SCHEDULE, schedule_errors, 0);
      count_add(o, CNT_CONFLICT, conflicts_sure, conflicts_maybe);
      if (match) begin
        frames_matched++;
        if (window_on) begin
          if (f.times[0] - 1 >= window_start && f.times[0] - 1 < window_end) begin
            window_words++;
          end
          foreach (f.times[i]) begin
            if (f.times[i] >= window_start && f.times[i] < window_end) begin
              window_words++;
            end
          end
          for (int k = 0; k < n; k++) begin
            if (f.times[2 * k] >= window_start && f.times[2 * k] < window_end) begin
              window_slots++;
            end
          end
        end
      end
    endfunction

    function void frame_header(input int o, input logic [31:0] word);
      int first;
      int count;
      longint relative;
      int hits;
      int found;
      int c;

      first = word[23:16];
      count = word[15:8];
      mon_header[o] = word;
      mon_slots[o] = count;
      mon_words[o].delete();
      mon_times[o].delete();
      if (word[31:24] != HEADER_CODE || word[7:0] != header_crc8(word[31:8]) || count == 0) begin
        fail($sformatf("output %0d: bad header %h", o, word));
        mon_state[o] = 3;
        return;
      end
      mon_state[o] = 1;
      mon_expect[o] = 2 * count + 1;
      mon_start[o] = 0;
      if (tx_mode[o] == PORT_OFF || tx_finished[o]) begin
        fail($sformatf("output %0d: frame %h from a stopped transmitter", o, word));
        mon_state[o] = 3;
        return;
      end
      if (!table_ok[o]) begin
        build_table(o);
      end
      relative = now + 1 - 2 * tx_fill[o];
      if (!phase_known) begin
        hits = 0;
        found = 0;
        for (int e = 0; e < cycle_len; e++) begin
          logic [31:0] entry;
          entry = schedule[o][e];
          if (role[o][e] == ROLE_START && frame_count[o][e] == count && entry[ENTRY_INDEX_HI:ENTRY_INDEX_LO] == first) begin
            hits++;
            found = e;
          end
        end
        if (hits != 1) begin
          fail($sformatf("output %0d: header %h hits %0d frame-start entries", o, word, hits));
          mon_state[o] = 3;
          return;
        end
        phase = wrap(relative - 2 * found, 2 * cycle_len);
        phase_known = 1;
        $display("design-cycle phase %0d (L = %0d) from output %0d at cycle %0d", phase, cycle_len, o, now);
        if (phase_options.size() > 0) begin
          hits = 0;
          foreach (phase_options[i]) begin
            if (phase_options[i] == phase) begin
              hits++;
            end
          end
          if (hits == 0) begin
            fail($sformatf("design-cycle phase %0d (L = %0d), expected one of %p from the last release or change of L",
                           phase, cycle_len, phase_options));
          end
        end
        phase_options.delete();
        phase_options.push_back(phase);
      end
      if (wrap(relative - phase, 2) != 0) begin
        fail($sformatf("output %0d: header %h in the wrong line phase", o, word));
        mon_state[o] = 3;
        return;
      end
      c = wrap(relative - phase, 2 * cycle_len) / 2;
      if (role[o][c] != ROLE_START || frame_count[o][c] != count || schedule[o][c][ENTRY_INDEX_HI:ENTRY_INDEX_LO] != first) begin
        fail($sformatf("output %0d: header %h at entry %0d, where the schedule opens no such frame", o, word, c));
        mon_state[o] = 3;
        return;
      end
      if (!frame_opened(o, relative)) begin
        mon_state[o] = 3;
        return;
      end
      run_frames[o]++;
      last_end[o] = relative + 2 * (count - 1);
      mon_start[o] = c;
      span_first[o].push_back(relative);
      span_last[o].push_back(relative + 2 * (count - 1));
      if (span_first[o].size() > 16) begin
        void'(span_first[o].pop_front());
        void'(span_last[o].pop_front());
      end
      if (tx_mode[o] == PORT_STARTING) begin
        tx_mode[o] = PORT_RUN;
      end
      next_header[o] = now + 2 * (next_start[o][c] - c);
      next_known[o] = 1;
    endfunction

    function void tx_word(input int o, input logic [31:0] word, input logic mark);
      if (!monitor_on) begin
        return;
      end
      if (now < idle_from) begin
        mon_state[o] = 0;
        return;
      end
      case (mon_state[o])
        0: begin
          if (next_known[o] && now == next_header[o] && mark !== 1'b1) begin
            next_known[o] = 0;
            if (tx_mode[o] == PORT_RUN) begin
              fail($sformatf("output %0d: frame missing at cycle %0d", o, now));
            end else if (tx_mode[o] == PORT_STOPPING) begin
              tx_finished[o] = 1;
            end
          end
          if (mark === 1'b1) begin
            frame_header(o, word);
          end else if (mark !== 1'b0 || word !== 32'h0) begin
            fail($sformatf("output %0d: word %h mark %b where an idle word belongs", o, word, mark));
          end
        end
        1: begin
          if (mark !== 1'b0) begin
            fail($sformatf("output %0d: mark %b inside a frame", o, mark));
            mon_state[o] = 0;
            if (mark === 1'b1) begin
              frame_header(o, word);
            end
          end else begin
            mon_words[o].push_back(word);
            mon_times[o].push_back(now);
            mon_expect[o]--;
            if (mon_expect[o] == 0) begin
              mon_state[o] = 0;
              frame_done(o);
            end
          end
        end
        default: begin
          if (mark === 1'b1) begin
            frame_header(o, word);
          end
        end
      endcase
    endfunction

    // a port whose monitor is mid-frame
    function bit tx_busy(input int o);
      return mon_state[o] == 1;
    endfunction

  endclass

endpackage
