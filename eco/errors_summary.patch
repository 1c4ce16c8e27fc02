diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-25 13:11:47.598889303 +0000
+++ b/design.json	2026-12-25 13:13:54.621616596 +0000
@@ -1,30 +1,30 @@
 {
   "top": "nebo_vwr",
   "files": [
-    "rtl/vwr_pkg.sv",
-    "rtl/sync_2ff.sv",
-    "rtl/reset_sync.sv",
-    "rtl/clock_gate.sv",
-    "rtl/clock_mux.sv",
-    "rtl/clock_gen.sv",
-    "rtl/event_counter.sv",
-    "rtl/line_counters.sv",
-    "rtl/half_counters.sv",
-    "rtl/config_ctrl.sv",
-    "rtl/apb_slave.sv",
-    "rtl/apb_regs.sv",
-    "rtl/sram_1r1w_128x64.sv",
-    "rtl/sram_1p_128x64.sv",
-    "rtl/align_fifo.sv",
-    "rtl/port_clock_enable.sv",
-    "rtl/port_rx.sv",
-    "rtl/slot_buffer.sv",
-    "rtl/schedule.sv",
-    "rtl/read_xbar.sv",
-    "rtl/data_xbar.sv",
-    "rtl/port_tx.sv",
-    "rtl/trace_pipe.sv",
-    "rtl/nebo_vwr.sv"
+    "build/nebo_vwr_eco/src/rtl/vwr_pkg.sv",
+    "build/nebo_vwr_eco/src/rtl/sync_2ff.sv",
+    "build/nebo_vwr_eco/src/rtl/reset_sync.sv",
+    "build/nebo_vwr_eco/src/rtl/clock_gate.sv",
+    "build/nebo_vwr_eco/src/rtl/clock_mux.sv",
+    "build/nebo_vwr_eco/src/rtl/clock_gen.sv",
+    "build/nebo_vwr_eco/src/rtl/event_counter.sv",
+    "build/nebo_vwr_eco/src/rtl/line_counters.sv",
+    "build/nebo_vwr_eco/src/rtl/half_counters.sv",
+    "build/nebo_vwr_eco/src/rtl/config_ctrl.sv",
+    "build/nebo_vwr_eco/src/rtl/apb_slave.sv",
+    "build/nebo_vwr_eco/src/rtl/apb_regs.sv",
+    "build/nebo_vwr_eco/src/rtl/sram_1r1w_128x64.sv",
+    "build/nebo_vwr_eco/src/rtl/sram_1p_128x64.sv",
+    "build/nebo_vwr_eco/src/rtl/align_fifo.sv",
+    "build/nebo_vwr_eco/src/rtl/port_clock_enable.sv",
+    "build/nebo_vwr_eco/src/rtl/port_rx.sv",
+    "build/nebo_vwr_eco/src/rtl/slot_buffer.sv",
+    "build/nebo_vwr_eco/src/rtl/schedule.sv",
+    "build/nebo_vwr_eco/src/rtl/read_xbar.sv",
+    "build/nebo_vwr_eco/src/rtl/data_xbar.sv",
+    "build/nebo_vwr_eco/src/rtl/port_tx.sv",
+    "build/nebo_vwr_eco/src/rtl/trace_pipe.sv",
+    "build/nebo_vwr_eco/src/rtl/nebo_vwr.sv"
   ],
   "inc": [],
   "clocks": [
@@ -39,7 +39,7 @@
   ],
   "bench": {
     "top": "nebo_vwr_tb",
-    "files": ["tb/vwr_tb_pkg.sv", "tb/nebo_vwr_tb.sv"],
+    "files": ["build/nebo_vwr_eco/src/tb/vwr_tb_pkg.sv", "build/nebo_vwr_eco/src/tb/nebo_vwr_tb.sv"],
     "inc": [],
     "data": [],
     "seconds": 30,
@@ -59,7 +59,7 @@
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "model/vwr_model.py",
+  "model": "build/nebo_vwr_eco/src/model/vwr_model.py",
   "macros": ["fakeregfile_128x64", "fakeram7_128x64"],
   "platform": "asap7",
   "flow": {"config": "flow/flow.mk", "sdc": ["constraints/nebo_vwr.sdc"]},
diff -ruN a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv	2026-12-25 13:11:47.596632008 +0000
+++ b/rtl/apb_regs.sv	2026-12-25 13:11:54.148081430 +0000
@@ -63,6 +63,12 @@
   logic counter_clear;
   logic [31:0] line_count;
   logic [31:0] half_count;
+  logic [15:0] line_port_errors;
+  logic [15:0] half_port_errors;
+  logic [15:0] port_errors;
+  logic [3:0] status_port;
+  logic errors_held;
+  logic port_errors_held;
 
   apb_slave u_apb_slave (
     .pclk(pclk),
@@ -94,6 +100,18 @@
     end
   end
 
+  // error summary, held over each quarter edge like the port status
+  // The counters change on any line edge, and a quarter flop would take a
+  // counter that changes on its own edge early in zero-delay simulation.
+  assign port_errors = line_port_errors | half_port_errors;
+
+  always_ff @(posedge line_clk) begin
+    if (quarter_phase == 2'd2) begin
+      errors_held <= port_errors != '0;
+      port_errors_held <= port_errors[status_port];
+    end
+  end
+
   config_ctrl #(
     .DEPTH(DEPTH)
   ) u_config_ctrl (
@@ -126,7 +144,10 @@
     .counter_offset(counter_offset),
     .counter_clear(counter_clear),
     .line_count(line_count),
-    .half_count(half_count)
+    .half_count(half_count),
+    .status_port(status_port),
+    .errors_held(errors_held),
+    .port_errors_held(port_errors_held)
   );
 
   line_counters u_line_counters (
@@ -140,7 +161,8 @@
     .counter_port(counter_port),
     .counter_offset(counter_offset),
     .counter_clear(counter_clear),
-    .count_value(line_count)
+    .count_value(line_count),
+    .port_errors(line_port_errors)
   );
 
   half_counters u_half_counters (
@@ -157,7 +179,8 @@
     .counter_port(counter_port),
     .counter_offset(counter_offset),
     .counter_clear(counter_clear),
-    .count_value(half_count)
+    .count_value(half_count),
+    .port_errors(half_port_errors)
   );
 
 endmodule
diff -ruN a/rtl/config_ctrl.sv b/rtl/config_ctrl.sv
--- a/rtl/config_ctrl.sv	2026-12-25 13:11:47.596883398 +0000
+++ b/rtl/config_ctrl.sv	2026-12-25 13:11:54.146712097 +0000
@@ -30,7 +30,10 @@
   output logic [3:0] counter_offset,
   output logic counter_clear,
   input  logic [31:0] line_count,
-  input  logic [31:0] half_count
+  input  logic [31:0] half_count,
+  output logic [3:0] status_port,
+  input  logic errors_held,
+  input  logic port_errors_held
 );
 
   import vwr_pkg::*;
@@ -102,6 +105,7 @@
   assign offset = address[3:0];
   assign port = 4'(port_block - 6'd4);
   assign schedule_port = address[11:8];
+  assign status_port = port;
   assign is_cycle_len = address == ADDR_CYCLE_LEN[15:2];
   assign is_status = address == ADDR_STATUS[15:2];
   assign is_port = address[13:10] == 4'd0 && port_block >= 6'd4 && port_block <= 6'd19;
@@ -130,8 +134,8 @@
 
   // read values
   assign ctrl_value = {21'd0, tx_fill, 1'b0, rx_fill, 2'd0, cfg_tx_enable[port], cfg_rx_enable[port]};
-  assign port_status_value = {29'd0, rx_in_frame[port], tx_running[port], rx_running[port]};
-  assign status_value = {30'd0, rx_running == '0 && tx_running == '0, 1'b1};
+  assign port_status_value = {28'd0, port_errors_held, rx_in_frame[port], tx_running[port], rx_running[port]};
+  assign status_value = {29'd0, errors_held, rx_running == '0 && tx_running == '0, 1'b1};
 
   assign finish = request_synced && !request_dropped;
 
diff -ruN a/rtl/half_counters.sv b/rtl/half_counters.sv
--- a/rtl/half_counters.sv	2026-12-25 13:11:47.597063415 +0000
+++ b/rtl/half_counters.sv	2026-12-25 13:11:54.145884157 +0000
@@ -12,7 +12,8 @@
   input  logic [3:0] counter_port,
   input  logic [3:0] counter_offset,
   input  logic counter_clear,
-  output logic [31:0] count_value
+  output logic [31:0] count_value,
+  output logic [15:0] port_errors
 );
 
   import vwr_pkg::*;
@@ -130,6 +131,11 @@
     );
   end
 
+  // error summary
+  for (genvar p = 0; p < PORTS; p++) begin : g_errors
+    assign port_errors[p] = parity_count[p] != '0 || conflicts_count[p] != '0 || schedule_count[p] != '0;
+  end
+
   // port selection, one stage
   always_comb begin
     rx_slots_mux = '0;
diff -ruN a/rtl/line_counters.sv b/rtl/line_counters.sv
--- a/rtl/line_counters.sv	2026-12-25 13:11:47.597116044 +0000
+++ b/rtl/line_counters.sv	2026-12-25 13:11:54.145232517 +0000
@@ -9,7 +9,8 @@
   input  logic [3:0] counter_port,
   input  logic [3:0] counter_offset,
   input  logic counter_clear,
-  output logic [31:0] count_value
+  output logic [31:0] count_value,
+  output logic [15:0] port_errors
 );
 
   import vwr_pkg::*;
@@ -99,6 +100,11 @@
     );
   end
 
+  // error summary
+  for (genvar p = 0; p < PORTS; p++) begin : g_errors
+    assign port_errors[p] = header_count[p] != '0 || crc_count[p] != '0 || frame_count[p] != '0;
+  end
+
   // port selection, one stage
   always_comb begin
     header_mux = '0;
