diff --git a/rtl/mangerite_alt.sv b/rtl/mangerite_alt.sv
index c558c7c..deb56fa 100644
--- a/rtl/mangerite_alt.sv
+++ b/rtl/mangerite_alt.sv
@@ -387,6 +387,7 @@ module mangerite_alt #(
   logic [15:0] update_cycles;
   logic [31:0] discarded;
   logic [15:0] records_lost;
+  logic [31:0] photons;
 
   mng_seq u_seq (
     .clk                  (clk_core),
@@ -439,6 +440,7 @@ module mangerite_alt #(
     .status               (status),
     .update_cycles        (update_cycles),
     .discarded            (discarded),
+    .photons              (photons),
     .fold_clock_en        (fold_clock_en),
     .hist_clock_en        (hist_clock_en),
     .corr_clock_en        (corr_clock_en),
@@ -567,6 +569,7 @@ module mangerite_alt #(
     .update_cycles (update_cycles),
     .discarded     (discarded),
     .records_lost  (records_lost),
+    .photons       (photons),
     .code_req      (code_req),
     .code_we       (code_we),
     .code_addr     (code_addr),
diff --git a/rtl/mng_axi.sv b/rtl/mng_axi.sv
index 792a9a7..ad8941f 100644
--- a/rtl/mng_axi.sv
+++ b/rtl/mng_axi.sv
@@ -46,6 +46,7 @@ module mng_axi #(
   input  logic [15:0] update_cycles,
   input  logic [31:0] discarded,
   input  logic [15:0] records_lost,
+  input  logic [31:0] photons,
 
   // Code memory access
   output logic        code_req,
@@ -76,6 +77,7 @@ module mng_axi #(
   localparam logic [9:0] UPDATE_CYCLES = 10'h011;
   localparam logic [9:0] DISCARDED = 10'h012;
   localparam logic [9:0] RECORDS_LOST = 10'h013;
+  localparam logic [9:0] PHOTONS = 10'h014;
 
   function automatic logic [31:0] merge(
     input logic [31:0] old_value,
@@ -88,7 +90,7 @@ module mng_axi #(
   endfunction
 
   function automatic logic core_resource(input logic [9:0] word);
-    core_resource = word[9] || (word == STATUS) || (word == UPDATE_CYCLES) || (word == DISCARDED) || (word == RECORDS_LOST);
+    core_resource = word[9] || (word == STATUS) || (word == UPDATE_CYCLES) || (word == DISCARDED) || (word == RECORDS_LOST) || (word == PHOTONS);
   endfunction
 
   // Core reset seen on this clock
@@ -219,6 +221,7 @@ module mng_axi #(
       UPDATE_CYCLES: register_value = {16'd0, update_cycles};
       DISCARDED: register_value = discarded;
       RECORDS_LOST: register_value = {16'd0, records_lost};
+      PHOTONS: register_value = photons;
       default: register_value = 32'd0;
     endcase
   end
diff --git a/rtl/mng_seq.sv b/rtl/mng_seq.sv
index 6db707f..e6a7d41 100644
--- a/rtl/mng_seq.sv
+++ b/rtl/mng_seq.sv
@@ -72,6 +72,7 @@ module mng_seq (
   output logic [31:0]       status,
   output logic [15:0]       update_cycles,
   output logic [31:0]       discarded,
+  output logic [31:0]       photons,
 
   // Gate enables
   output logic              fold_clock_en,
@@ -139,6 +140,8 @@ module mng_seq (
   logic          photons_lost;
   logic [15:0]   update_count;
   logic          update_counting;
+  logic [31:0]   photon_count;
+  logic [31:0]   photon_held;
 
   // Mode: off, waiting for a search to finish, clearing, running
   always_comb begin
@@ -431,6 +434,30 @@ module mng_seq (
     end
   end
 
+  // Photons folded into the accumulating set, held at the swap for its record
+  //
+  // A set starts only at a marker, and a marker is never a photon, so the restart
+  // and an increment cannot fall in one cycle.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      photon_count <= '0;
+      photon_held <= '0;
+      photons <= '0;
+    end else begin
+      if (first_marker || swap) begin
+        photon_count <= '0;
+      end else if (photon && photon_accept && !(&photon_count)) begin
+        photon_count <= photon_count + 32'd1;
+      end
+      if (swap) begin
+        photon_held <= photon_count;
+      end
+      if (rec_push) begin
+        photons <= photon_held;
+      end
+    end
+  end
+
   // Status
   always_comb begin
     status = '0;
diff --git a/model/mng_model.sv b/model/mng_model.sv
index b12e261..2f425c0 100644
--- a/model/mng_model.sv
+++ b/model/mng_model.sv
@@ -7,6 +7,7 @@ package mng_model;
   localparam int CodeWords = 512;
   localparam int CountMax = 65535;
   localparam int FieldMax = (1 << 23) - 1;
+  localparam longint unsigned PhotonMax = 64'hFFFF_FFFF;
 
   typedef int unsigned histogram_t[MaxPeriod];
   typedef logic [15:0] code_memory_t[CodeWords];
@@ -167,4 +168,10 @@ package mng_model;
     return relative % period;
   endfunction
 
+  // Photons folded into one set, as PHOTONS reports them
+  function automatic longint unsigned count_photons(input longint unsigned count,
+                                                    input longint unsigned added);
+    return (count + added > PhotonMax) ? PhotonMax : count + added;
+  endfunction
+
 endpackage
diff --git a/tb/mangerite_alt_photons_tb.sv b/tb/mangerite_alt_photons_tb.sv
new file mode 100644
index 0000000..d19c5e2
--- /dev/null
+++ b/tb/mangerite_alt_photons_tb.sv
@@ -0,0 +1,326 @@
+// PHOTONS saturation, directed, from a photon count preloaded in simulation
+`timescale 1ns/1ps
+
+module mangerite_alt_photons_tb;
+
+  localparam logic [11:0] AddrCtrl = 12'h008;
+  localparam logic [11:0] AddrPeriod = 12'h00C;
+  localparam logic [11:0] AddrIntEpochs = 12'h014;
+  localparam logic [11:0] AddrStatus = 12'h040;
+  localparam logic [11:0] AddrPhotons = 12'h050;
+  localparam logic [11:0] AddrCode = 12'h800;
+  localparam logic [31:0] PhotonMax = 32'hFFFF_FFFF;
+  localparam int Period = 256;
+
+  logic clk_core = 1'b0;
+  logic clk_cfg = 1'b0;
+  logic clk_ts = 1'b0;
+  logic rst_core_n = 1'b0;
+  logic rst_cfg_n = 1'b0;
+  logic rst_ts_n = 1'b0;
+  logic ph_valid = 1'b0;
+  logic [23:0] ph_time = '0;
+  logic ph_epoch = 1'b0;
+  logic rec_valid;
+  logic [63:0] rec_data;
+  logic rec_ready = 1'b1;
+  logic s_axi_awvalid = 1'b0;
+  logic s_axi_awready;
+  logic [11:0] s_axi_awaddr = '0;
+  logic s_axi_wvalid = 1'b0;
+  logic s_axi_wready;
+  logic [31:0] s_axi_wdata = '0;
+  logic [3:0] s_axi_wstrb = 4'hF;
+  logic s_axi_bvalid;
+  logic s_axi_bready = 1'b0;
+  logic [1:0] s_axi_bresp;
+  logic s_axi_arvalid = 1'b0;
+  logic s_axi_arready;
+  logic [11:0] s_axi_araddr = '0;
+  logic s_axi_rvalid;
+  logic s_axi_rready = 1'b0;
+  logic [31:0] s_axi_rdata;
+  logic [1:0] s_axi_rresp;
+  logic [9:0] scan_out;
+
+  mangerite_alt dut (
+    .clk_core      (clk_core),
+    .clk_cfg       (clk_cfg),
+    .clk_ts        (clk_ts),
+    .rst_core_n    (rst_core_n),
+    .rst_cfg_n     (rst_cfg_n),
+    .rst_ts_n      (rst_ts_n),
+    .ph_valid      (ph_valid),
+    .ph_time       (ph_time),
+    .ph_epoch      (ph_epoch),
+    .rec_valid     (rec_valid),
+    .rec_data      (rec_data),
+    .rec_ready     (rec_ready),
+    .s_axi_awvalid (s_axi_awvalid),
+    .s_axi_awready (s_axi_awready),
+    .s_axi_awaddr  (s_axi_awaddr),
+    .s_axi_wvalid  (s_axi_wvalid),
+    .s_axi_wready  (s_axi_wready),
+    .s_axi_wdata   (s_axi_wdata),
+    .s_axi_wstrb   (s_axi_wstrb),
+    .s_axi_bvalid  (s_axi_bvalid),
+    .s_axi_bready  (s_axi_bready),
+    .s_axi_bresp   (s_axi_bresp),
+    .s_axi_arvalid (s_axi_arvalid),
+    .s_axi_arready (s_axi_arready),
+    .s_axi_araddr  (s_axi_araddr),
+    .s_axi_rvalid  (s_axi_rvalid),
+    .s_axi_rready  (s_axi_rready),
+    .s_axi_rdata   (s_axi_rdata),
+    .s_axi_rresp   (s_axi_rresp),
+    .scan_en       (1'b0),
+    .test_mode     (1'b0),
+    .scan_in       (10'd0),
+    .scan_out      (scan_out)
+  );
+
+  // Clocks: clk_core and clk_cfg rise together, clk_ts runs apart
+  initial begin
+    #4.35;
+    forever begin
+      clk_core = 1'b1;
+      #4.35;
+      clk_core = 1'b0;
+      #4.35;
+    end
+  end
+
+  initial begin
+    #4.35;
+    forever begin
+      clk_cfg = 1'b1;
+      #8.7;
+      clk_cfg = 1'b0;
+      #8.7;
+    end
+  end
+
+  initial begin
+    #1.3;
+    forever begin
+      clk_ts = 1'b1;
+      #5.0;
+      clk_ts = 1'b0;
+      #5.0;
+    end
+  end
+
+  int failures = 0;
+  int checks = 0;
+
+  task automatic check(input bit ok, input string detail);
+    checks++;
+    if (!ok) begin
+      failures++;
+      $display("%0t MISMATCH %s", $realtime, detail);
+    end
+  endtask
+
+  // AXI4-Lite, one transfer at a time, driven 1 ns after a clk_cfg edge
+  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
+    int waited;
+    @(posedge clk_cfg);
+    #1;
+    s_axi_awaddr = address;
+    s_axi_awvalid = 1'b1;
+    s_axi_wdata = data;
+    s_axi_wvalid = 1'b1;
+    waited = 0;
+    while ((s_axi_awvalid || s_axi_wvalid) && waited < 100) begin
+      @(posedge clk_cfg);
+      if (s_axi_awready === 1'b1)
+        s_axi_awvalid <= #1 1'b0;
+      if (s_axi_wready === 1'b1)
+        s_axi_wvalid <= #1 1'b0;
+      #1;
+      waited++;
+    end
+    s_axi_bready = 1'b1;
+    while (s_axi_bvalid !== 1'b1 && waited < 100) begin
+      @(posedge clk_cfg);
+      #1;
+      waited++;
+    end
+    check(waited < 100 && s_axi_bresp === 2'b00,
+          $sformatf("write 0x%03h: %0d cycles, bresp %b", address, waited, s_axi_bresp));
+    @(posedge clk_cfg);
+    #1;
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    s_axi_bready = 1'b0;
+  endtask
+
+  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
+    int waited;
+    @(posedge clk_cfg);
+    #1;
+    s_axi_araddr = address;
+    s_axi_arvalid = 1'b1;
+    waited = 0;
+    while (s_axi_arvalid && waited < 100) begin
+      @(posedge clk_cfg);
+      if (s_axi_arready === 1'b1)
+        s_axi_arvalid <= #1 1'b0;
+      #1;
+      waited++;
+    end
+    s_axi_rready = 1'b1;
+    while (s_axi_rvalid !== 1'b1 && waited < 100) begin
+      @(posedge clk_cfg);
+      #1;
+      waited++;
+    end
+    data = s_axi_rdata;
+    check(waited < 100 && s_axi_rresp === 2'b00,
+          $sformatf("read 0x%03h: %0d cycles, rresp %b", address, waited, s_axi_rresp));
+    @(posedge clk_cfg);
+    #1;
+    s_axi_arvalid = 1'b0;
+    s_axi_rready = 1'b0;
+  endtask
+
+  // Photon port, one word per clk_ts cycle
+  logic [23:0] epoch_time = 24'h3C0000;
+
+  task automatic send_word(input bit epoch, input logic [23:0] stamp);
+    @(negedge clk_ts);
+    ph_valid = 1'b1;
+    ph_epoch = epoch;
+    ph_time = stamp;
+  endtask
+
+  task automatic idle(input int cycles);
+    @(negedge clk_ts);
+    ph_valid = 1'b0;
+    ph_epoch = 1'b0;
+    repeat (cycles)
+      @(negedge clk_ts);
+  endtask
+
+  task automatic send_marker();
+    epoch_time = epoch_time + 24'(5 * Period + 17);
+    send_word(1'b1, epoch_time);
+  endtask
+
+  // Half of the photons hit bin 40 back to back, the rest spread over the period
+  task automatic send_photons(input int count);
+    for (int i = 0; i < count; i++)
+      send_word(1'b0, epoch_time + 24'(i % 2 == 0 ? 40 : (7 * i) % Period));
+  endtask
+
+  int records = 0;
+
+  always @(posedge clk_core)
+    if (rec_valid === 1'b1 && rec_ready)
+      records++;
+
+  task automatic wait_record(input int count);
+    int waited;
+    waited = 0;
+    while (records < count && waited < 20000) begin
+      @(posedge clk_core);
+      waited++;
+    end
+    check(records >= count, $sformatf("record %0d did not come", count));
+  endtask
+
+  // The preload is a simulation shortcut, not a port stimulus, because 2^32 photons
+  // would take 43 s of input. It is placed at a clk_core falling edge with the fold
+  // idle. read_slang flattens the design, so dut.u_seq.photon_count is the escaped
+  // name below in the Verilog that Icarus reads.
+  task automatic preload(input logic [31:0] value, input int set_index);
+    idle(100);
+    @(negedge clk_core);
+    dut.\u_seq.photon_count  = value;
+    $display("%0t NOTE set %0d: the photon count is preloaded in simulation, dut.u_seq.photon_count = 0x%08h",
+             $realtime, set_index, value);
+  endtask
+
+  task automatic expect_photons(input logic [31:0] want, input string what);
+    logic [31:0] value;
+    axi_read(AddrPhotons, value);
+    check(value === want, $sformatf("%s: PHOTONS 0x%08h want 0x%08h", what, value, want));
+    $display("%0t %s: PHOTONS 0x%08h", $realtime, what, value);
+  endtask
+
+  // Watchdog
+  initial begin
+    #400000;
+    $display("FAIL photons saturation: still running after 400 us");
+    $finish;
+  end
+
+  initial begin
+    logic [31:0] status;
+    int polls;
+    $timeformat(-9, 1, " ns", 0);
+    #200;
+    rst_core_n = 1'b1;
+    rst_cfg_n = 1'b1;
+    rst_ts_n = 1'b1;
+    repeat (10)
+      @(posedge clk_cfg);
+
+    // Code 0 over P = 256 is words 0 to 15; the records themselves are not judged here
+    for (int word = 0; word < 16; word++)
+      axi_write(AddrCode + 12'(4 * word), 32'(16'hA5C3 ^ (16'(word) * 16'h1357)));
+    axi_write(AddrPeriod, Period);
+    axi_write(AddrIntEpochs, 2);
+    axi_write(AddrCtrl, 1);
+    polls = 0;
+    do begin
+      axi_read(AddrStatus, status);
+      polls++;
+    end while (status[0] !== 1'b1 && polls < 200);
+    check(status[0] === 1'b1, "STATUS.ready never set");
+    expect_photons(0, "before the first record");
+
+    // Set 0: 5 below the top, then 5 photons reach it and 35 more must not move it
+    send_marker();
+    send_photons(40);
+    preload(PhotonMax - 5, 0);
+    send_photons(30);
+    send_marker();
+    send_photons(10);
+    send_marker();
+    idle(10);
+    wait_record(1);
+    repeat (4)
+      @(posedge clk_cfg);
+    expect_photons(PhotonMax, "set 0, preloaded 5 below the top, 40 more photons");
+
+    // Set 1: 14 photons after a preload 16 below the top stop 2 short of it
+    send_photons(20);
+    preload(PhotonMax - 16, 1);
+    send_photons(14);
+    send_marker();
+    send_marker();
+    idle(10);
+    wait_record(2);
+    repeat (4)
+      @(posedge clk_cfg);
+    expect_photons(PhotonMax - 2, "set 1, preloaded 16 below the top, 14 more photons");
+
+    // Set 2 counts from 0 without a preload
+    send_photons(33);
+    send_marker();
+    send_marker();
+    idle(10);
+    wait_record(3);
+    repeat (4)
+      @(posedge clk_cfg);
+    expect_photons(33, "set 2, 33 photons, no preload");
+
+    if (failures == 0)
+      $display("PASS photons saturation: %0d checks, %0d records", checks, records);
+    else
+      $display("FAIL photons saturation: %0d of %0d checks failed", failures, checks);
+    $finish;
+  end
+
+endmodule
diff --git a/tb/mangerite_alt_tb.sv b/tb/mangerite_alt_tb.sv
index 886773b..ddc124f 100644
--- a/tb/mangerite_alt_tb.sv
+++ b/tb/mangerite_alt_tb.sv
@@ -90,6 +90,7 @@ module mangerite_alt_tb;
   localparam logic [11:0] AddrUpdateCycles = 12'h044;
   localparam logic [11:0] AddrDiscarded = 12'h048;
   localparam logic [11:0] AddrRecordsLost = 12'h04C;
+  localparam logic [11:0] AddrPhotons = 12'h050;
   localparam logic [11:0] AddrCode = 12'h800;
   localparam logic [1:0] RespOkay = 2'b00;
   localparam logic [1:0] RespSlverr = 2'b10;
@@ -315,7 +316,7 @@ module mangerite_alt_tb;
           return code_shadow[(address - AddrCode) >> 2];
         if (address == AddrParam || address[11:2] == AddrStatus[11:2] ||
             address[11:2] == AddrUpdateCycles[11:2] || address[11:2] == AddrDiscarded[11:2] ||
-            address[11:2] == AddrRecordsLost[11:2])
+            address[11:2] == AddrRecordsLost[11:2] || address[11:2] == AddrPhotons[11:2])
           return -1;
         return 0;
       end
@@ -325,7 +326,7 @@ module mangerite_alt_tb;
   function automatic bit core_resource(logic [11:0] address);
     return address >= AddrCode || address[11:2] == AddrStatus[11:2] ||
            address[11:2] == AddrUpdateCycles[11:2] || address[11:2] == AddrDiscarded[11:2] ||
-           address[11:2] == AddrRecordsLost[11:2];
+           address[11:2] == AddrRecordsLost[11:2] || address[11:2] == AddrPhotons[11:2];
   endfunction
 
   // Bench drives and samples 1 ns after a rising edge, so a value read there is the
@@ -566,7 +567,9 @@ module mangerite_alt_tb;
     int unsigned threshold = 16;
     int unsigned min_excess = 256;
     int unsigned epochs = 0;
-    int unsigned photons = 0;
+    longint unsigned photons = 0;
+    longint unsigned swap_cycle = 0;
+    longint unsigned seen_cycle = 0;
     bit overrun = 1'b0;
     bit window_set = 1'b0;
     int unsigned window_value = 0;
@@ -623,6 +626,14 @@ module mangerite_alt_tb;
   decision_t last_decision = '{default: 0};
   logic [63:0] last_record = '0;
   bit last_record_overrun = 1'b0;
+  Integration last_reported;
+
+  // PHOTONS as the bench expects it, a range because photons near a reset may or
+  // may not have been folded
+  longint unsigned photons_low = 0;
+  longint unsigned photons_high = 0;
+  bit photons_follow = 1'b0;
+  int reset_count = 0;
 
   function automatic Integration new_integration();
     Integration it;
@@ -642,6 +653,7 @@ module mangerite_alt_tb;
     Integration ended;
     ended = current;
     ended.code = code_shadow;
+    ended.swap_cycle = cfg_cycle;
 
     // Sets whose record must tell the interface from another reading of it
     if (chain_unknown && !window_written) begin
@@ -680,6 +692,8 @@ module mangerite_alt_tb;
     discard_uncertain = 0;
     discard_at_record = 0;
     photons_lost_unknown = 1'b0;
+    photons_low = 0;
+    photons_high = 0;
   endfunction
 
   function automatic void on_cfg_reset();
@@ -740,7 +754,7 @@ module mangerite_alt_tb;
       end
       bin = fold(w.stamp, epoch_time, current.period);
       current.counts[bin]++;
-      current.photons++;
+      current.photons = count_photons(current.photons, 1);
       photons_sent++;
     end
   endfunction
@@ -870,6 +884,7 @@ module mangerite_alt_tb;
       d = predict(it, 0);
     chain_window = d.next_window;
     last_decision = d;
+    last_reported = it;
     last_record_overrun = it.overrun;
     photons_lost_unknown = 1'b0;
     $display("%0.1f ns: record %0d (P %0d, code %0d, h0 %0d, %0d photons): %s", $realtime, it.id,
@@ -908,6 +923,7 @@ module mangerite_alt_tb;
           if (!queue_backed) begin
             check("bench_marker_spacing", !spacing_check || $realtime - last_held_marker > 300.0,
                   "held swap marker too close to the record");
+            photons_seen();
             search_running = 1'b0;
             idle_since = $realtime;
           end
@@ -925,6 +941,94 @@ module mangerite_alt_tb;
     end
   end
 
+  // PHOTONS
+  function automatic void photons_offered(Integration it);
+    photons_low = it.photons;
+    photons_high = count_photons(it.photons, it.uncertain.size());
+  endfunction
+
+  // A record at the port with an empty queue was offered in the cycle before or earlier
+  function automatic void photons_seen();
+    foreach (pending[i])
+      if (!pending[i].dropped) begin
+        pending[i].seen_cycle = cfg_cycle;
+        photons_offered(pending[i]);
+        return;
+      end
+  endfunction
+
+  // While a search runs its record may be offered before the bench sees it
+  function automatic bit photons_allowed(longint unsigned value);
+    Integration next;
+    if (value >= photons_low && value <= photons_high)
+      return 1'b1;
+    if (!search_running || pending.size() == 0)
+      return 1'b0;
+    next = pending[0];
+    return value >= next.photons && value <= count_photons(next.photons, next.uncertain.size());
+  endfunction
+
+  function automatic string photons_text(logic [31:0] value);
+    if (photons_low == photons_high)
+      return $sformatf("PHOTONS %0d want %0d", value, photons_low);
+    return $sformatf("PHOTONS %0d want %0d to %0d", value, photons_low, photons_high);
+  endfunction
+
+  task automatic check_photons(string name);
+    logic [31:0] data;
+    logic [1:0] response;
+    bit done;
+    longint unsigned accepted;
+    axi_read(AddrPhotons, data, response, done, accepted);
+    check(name, done && response == RespOkay && photons_allowed(data),
+          $sformatf("%s, done %0d resp %0d", photons_text(data), done, response));
+  endtask
+
+  // With photons_follow set, PHOTONS is read after every record that the port
+  // takes. A read that a reset meets is not judged.
+  initial begin
+    int seen;
+    logic [31:0] data;
+    logic [1:0] response;
+    bit done;
+    longint unsigned accepted;
+    int resets;
+    seen = 0;
+    forever begin
+      wait (records_received != seen);
+      seen = records_received;
+      if (photons_follow && !queue_backed && rst_core_n && rst_cfg_n) begin
+        resets = reset_count;
+        axi_read(AddrPhotons, data, response, done, accepted);
+        if (resets == reset_count && rst_core_n && rst_cfg_n)
+          check(last_record_overrun ? "photons_overrun" : "photons_record", done && response == RespOkay && photons_allowed(data),
+                $sformatf("after record %0d: %s, done %0d resp %0d", records_received, photons_text(data),
+                          done, response));
+      end
+    end
+  end
+
+  // PHOTONS read at the first clk_cfg edge after a reset ends and again five cycles
+  // later. After rst_core_n the first read may still answer SLVERR with data 0.
+  task automatic photons_after_reset(string name, bit core);
+    logic [31:0] data;
+    logic [1:0] response;
+    bit done;
+    longint unsigned accepted;
+    longint unsigned released;
+    released = cfg_cycle;
+    axi_read(AddrPhotons, data, response, done, accepted, 0, 40, 1'b1);
+    check(name, done && ((response == RespOkay && photons_allowed(data)) ||
+                         (core && response == RespSlverr && data == 0 && accepted <= released + 4)),
+          $sformatf("first read, accepted %0d cycles after the release: %s, done %0d resp %0d",
+                    accepted - released, photons_text(data), done, response));
+    cfg_cycles(5);
+    axi_read(AddrPhotons, data, response, done, accepted, 0, 40, 1'b1);
+    check(name, done && response == RespOkay && photons_allowed(data),
+          $sformatf("read %0d cycles after the release: %s, done %0d resp %0d", accepted - released,
+                    photons_text(data), done, response));
+  endtask
+
   // Resets
   task automatic pulse_resets(bit core, bit cfg, bit ts, real length = ResetNs,
                              bit traffic = 1'b0);
@@ -932,6 +1036,7 @@ module mangerite_alt_tb;
       core_reset_window = 1'b1;
     if (core || ts)
       words_ignored = 1'b1;
+    reset_count++;
     if (core)
       on_core_reset();
     if (cfg)
@@ -1142,17 +1247,76 @@ module mangerite_alt_tb;
                     param_passes, (period + 3) / 4));
   endtask
 
+  // PHOTONS polled with back-to-back reads, so that some reads meet its update
+  typedef struct {
+    longint unsigned accepted;
+    logic [31:0] value;
+    bit okay;
+  } photons_poll_t;
+
+  photons_poll_t photons_polls[$];
+  bit polling = 1'b0;
+  int polls_at_update = 0;
+
+  task automatic poll_photons();
+    logic [31:0] data;
+    logic [1:0] response;
+    bit done;
+    longint unsigned accepted;
+    while (polling) begin
+      axi_read(AddrPhotons, data, response, done, accepted);
+      photons_polls.push_back('{accepted, data, done && response == RespOkay});
+      // Leave the read channel free for a cycle, so the test's own reads get in
+      cfg_cycles(2);
+    end
+  endtask
+
+  // Every poll so far against the record of one set. A read gives the count before
+  // or the new count, never another value. The record cannot be offered before
+  // UPDATE_CYCLES after the bench drove the swap marker, so earlier reads give the
+  // count before, and reads from the second clk_cfg cycle after the record came out
+  // give the new one.
+  function automatic void judge_polls(longint unsigned previous, Integration it,
+                                      int unsigned update_cycles);
+    longint unsigned earliest;
+    photons_poll_t poll;
+    bit ok;
+    earliest = it.swap_cycle + update_cycles / 2;
+    while (photons_polls.size() != 0) begin
+      poll = photons_polls.pop_front();
+      ok = poll.okay && (poll.value == previous || poll.value == it.photons);
+      if (poll.accepted + 1 < earliest)
+        ok = ok && poll.value == previous;
+      else if (poll.accepted >= it.seen_cycle + 2)
+        ok = ok && poll.value == it.photons;
+      else
+        polls_at_update++;
+      check("photons_read_update", ok,
+            $sformatf("set %0d: read accepted at clk_cfg cycle %0d gives %0d, want %0d before cycle %0d and %0d from cycle %0d",
+                      it.id, poll.accepted, poll.value, previous, earliest, it.photons,
+                      it.seen_cycle + 2));
+    end
+  endfunction
+
   // Sustained workload at P = 2,048
   task automatic test_workload();
     logic [31:0] discarded_before;
     logic [31:0] discarded_after;
     int unsigned cycles;
     longint unsigned lost;
+    longint unsigned first_photons;
     plan("record");
     plan("update_cycles");
     plan("lost_photons");
+    plan("photons_read_update");
     start_up(2048, 1, 8, 1000);
+    plan("photons_record");
+    photons_follow = 1'b1;
     reg_read(AddrDiscarded, discarded_before);
+    polling = 1'b1;
+    fork
+      poll_photons();
+    join_none
 
     // Set 0, then set 1 while set 0 is searched, both at full rate
     for (int e = 0; e < 9; e++)
@@ -1162,9 +1326,20 @@ module mangerite_alt_tb;
     drain_queue();
     wait_records(1);
     check_update_cycles("update_cycles", 2048, cycles);
+    if (last_reported != null) begin
+      judge_polls(0, last_reported, cycles);
+      first_photons = last_reported.photons;
+    end
     wait_records(2);
     check_update_cycles("update_cycles", 2048, cycles);
     reg_read(AddrDiscarded, discarded_after);
+    polling = 1'b0;
+    while (read_busy)
+      @(posedge clk_cfg);
+    if (last_reported != null)
+      judge_polls(first_photons, last_reported, cycles);
+    $display("%0d PHOTONS reads fell between the earliest offer and the record at the port",
+             polls_at_update);
 
     lost = longint'(discarded_after - discarded_before) + unverified_photons;
     check("lost_photons", lost == 0,
@@ -1198,6 +1373,8 @@ module mangerite_alt_tb;
     int target;
     plan("record_after_reset");
     start_up(2048, 0, 2, 600);
+    plan("photons_record");
+    photons_follow = 1'b1;
 
     // Fill set 0, swap, fill set 1 while set 0 is searched
     for (int e = 0; e < 5; e++)
@@ -1259,6 +1436,8 @@ module mangerite_alt_tb;
     configure(512, 2, 2);
     set_generator(512, 2);
     enable_and_wait(100);
+    plan("photons_record");
+    photons_follow = 1'b1;
     for (int e = 0; e < 3; e++)
       epoch_step(300, 50, 30, 200);
     wait_records(1);
@@ -1292,6 +1471,8 @@ module mangerite_alt_tb;
     plan("status_window");
     plan("settings_latched");
     start_up(2048, 0, 3, 1900, 16, 256);
+    plan("photons_record");
+    photons_follow = 1'b1;
 
     // Set 0 at P 2,048 with code 0; the registers change under it
     epoch_step(300, 100, 70, 1950);
@@ -1374,6 +1555,8 @@ module mangerite_alt_tb;
   task automatic test_repeat();
     plan("record");
     start_up(512, 1, 1, 0);
+    plan("photons_record");
+    photons_follow = 1'b1;
     epoch_step(0, 0, 0, 0);
     push_repeats(17);
     push_repeats(18);
@@ -1397,6 +1580,8 @@ module mangerite_alt_tb;
     plan("record");
     plan("update_cycles");
     start_up(2047, 3, 2, 100);
+    plan("photons_record");
+    photons_follow = 1'b1;
     epoch_step(400, 100, 30, 150);
     for (int n = 0; n < 4; n++) begin
       if (n > 0) begin
@@ -1480,6 +1665,9 @@ module mangerite_alt_tb;
     plan("record");
     plan("status_held");
     start_up(2048, 0, 2, 500);
+    plan("photons_record");
+    plan("photons_overrun");
+    photons_follow = 1'b1;
 
     // Set 0 has a clear surface at 560, so set 1 must search from 432
     epoch_step(600, 100, 70, 560);
@@ -1613,6 +1801,8 @@ module mangerite_alt_tb;
     plan("record");
     plan("edge_surface_tuned");
     start_up(256, 0, 1, 40, 16, 50);
+    plan("photons_record");
+    photons_follow = 1'b1;
 
     // Background only
     epoch_step(0, 0, 0, 0);
@@ -1719,7 +1909,11 @@ module mangerite_alt_tb;
     plan("record");
     plan("discarded");
     plan("records_lost");
+    plan("photons_saturated");
+    plan("photons_queued");
+    plan("photons_dropped");
     start_up(256, 1, 1, 10);
+    photons_follow = 1'b1;
 
     // Photons before the first epoch are counted, and the times wrap
     gen_epoch = 24'hFFFE00;
@@ -1742,6 +1936,10 @@ module mangerite_alt_tb;
     push_traffic(200, 100, 50, 30);
     wait_records(1);
 
+    // Bin 200 saturated, and every hit on it still counts
+    check("photons_saturated", last_record[59] === 1'b1, "the first record has no saturated bin");
+    check_photons("photons_saturated");
+
     // Records held back until the queue overflows
     rec_ready = 1'b0;
     queue_backed = 1'b1;
@@ -1750,12 +1948,18 @@ module mangerite_alt_tb;
       while (word_queue.size() > 0)
         @(posedge clk_ts);
       wait_search_done();
+      if (n > 0) begin
+        photons_offered(pending[pending.size() - 1]);
+        check_photons(n < 5 ? "photons_queued" : "photons_dropped");
+      end
       push_marker();
       push_traffic(200, 80, 50, 30);
     end
     while (word_queue.size() > 0)
       @(posedge clk_ts);
     wait_search_done();
+    photons_offered(pending[pending.size() - 1]);
+    check_photons("photons_dropped");
     base = records_received;
     reg_read(AddrRecordsLost, value);
     check("records_lost", value == 2, $sformatf("RECORDS_LOST %0d want 2", value));
@@ -1768,6 +1972,9 @@ module mangerite_alt_tb;
     core_cycles(50);
     check("records_lost", records_received == base + 4,
           $sformatf("%0d records after the queue drained, want 4", records_received - base));
+
+    // Records leaving the queue leave PHOTONS at the last dropped set
+    check_photons("photons_dropped");
     queue_backed = 1'b0;
     idle_since = $realtime;
 
@@ -1799,9 +2006,9 @@ module mangerite_alt_tb;
     bit read_done;
     longint unsigned write_accepted;
     longint unsigned read_accepted;
-    logic [11:0] read_only[6] = '{AddrId, AddrParam, AddrStatus, AddrUpdateCycles, AddrDiscarded,
-                                  AddrRecordsLost};
-    logic [11:0] unmapped[8] = '{12'h024, 12'h030, 12'h03C, 12'h050, 12'h07C, 12'h100, 12'h400,
+    logic [11:0] read_only[7] = '{AddrId, AddrParam, AddrStatus, AddrUpdateCycles, AddrDiscarded,
+                                  AddrRecordsLost, AddrPhotons};
+    logic [11:0] unmapped[8] = '{12'h024, 12'h030, 12'h03C, 12'h054, 12'h07C, 12'h100, 12'h400,
                                  12'h7FC};
     int unsigned periods[12] = '{0, 1, 100, 255, 256, 257, 1000, 2047, 2048, 2049, 3000, 4095};
     plan("axi_reset_values");
@@ -1966,7 +2173,10 @@ module mangerite_alt_tb;
     plan("enable_clear_waits");
     plan("enable_wait_off");
     plan("discarded");
+    plan("photons_disable");
+    plan("photons_record");
     start_up(2048, 0, 2, 300);
+    photons_follow = 1'b1;
 
     // A search runs when rst_cfg_n drops the enable
     epoch_step(600, 100, 70, 350);
@@ -2006,6 +2216,7 @@ module mangerite_alt_tb;
       reg_read(AddrDiscarded, after);
       check("discarded", after == value + 50, $sformatf("DISCARDED %0d want %0d", after, value + 50));
     end
+    check_photons("photons_disable");
 
     // Disable while a search runs: it still sends its record
     reg_write(AddrCtrl, 1);
@@ -2017,6 +2228,9 @@ module mangerite_alt_tb;
     #2000;
     reg_write(AddrCtrl, 0);
     wait_records(base + 3);
+
+    // The set after the discarded one counts from 0
+    check_photons("photons_disable");
     reg_write(AddrCtrl, 1);
     wait_ready();
     reg_write(AddrWindow, 0);
@@ -2088,6 +2302,8 @@ module mangerite_alt_tb;
                     discard_count + discard_uncertain));
     reg_read(AddrRecordsLost, data);
     check(name, data == 0, $sformatf("RECORDS_LOST %0d", data));
+    reg_read(AddrPhotons, data);
+    check(name, photons_allowed(data), photons_text(data));
   endtask
 
   // Settings, enable and window for the reset runs
@@ -2130,8 +2346,8 @@ module mangerite_alt_tb;
     logic [1:0] response;
     bit done;
     longint unsigned accepted;
-    logic [11:0] core_registers[5] = '{AddrStatus, AddrUpdateCycles, AddrDiscarded, AddrRecordsLost,
-                                       AddrCode + 12'h010};
+    logic [11:0] core_registers[6] = '{AddrStatus, AddrUpdateCycles, AddrDiscarded, AddrRecordsLost,
+                                       AddrPhotons, AddrCode + 12'h010};
     logic [15:0] old_word;
     fork
       pulse_resets(1'b1, 1'b0, 1'b0, 1500.0);
@@ -2156,6 +2372,7 @@ module mangerite_alt_tb;
     cfg_cycles(8);
     read_expect("reset_slverr", AddrCode + 12'h010);
     read_expect("reset_slverr", AddrThreshold);
+    check_photons("photons_reset");
   endtask
 
   task automatic test_resets();
@@ -2173,6 +2390,7 @@ module mangerite_alt_tb;
     plan("reset_code_sweep");
     plan("reset_window");
     plan("discarded");
+    plan("photons_reset");
 
     // Random start state: no reset, random inputs, then all three together
     rst_core_n = 1'b1;
@@ -2348,6 +2566,23 @@ module mangerite_alt_tb;
     restart(50);
     two_records(100);
 
+    // rst_cfg_n alone in traffic between searches keeps PHOTONS. The set that
+    // accumulates is dropped with the enable.
+    push_traffic(300, 80, 60, 100);
+    ts_cycles(100);
+    tag_override = TagMaybeDiscarded;
+    fork
+      pulse_resets(1'b0, 1'b1, 1'b0);
+      begin
+        #(ResetNs + 0.5);
+        photons_after_reset("photons_reset", 1'b0);
+      end
+      begin
+        ts_cycles(30);
+        tag_override = TagNormal;
+      end
+    join
+
     // All three together in traffic
     push_traffic(300, 80, 60, 100);
     ts_cycles(100);
@@ -2482,7 +2717,13 @@ module mangerite_alt_tb;
       ts_cycles(k + 1);
       #3;
       tag_override = TagIgnored;
-      pulse_resets(1'b0, 1'b0, 1'b1);
+      fork
+        pulse_resets(1'b0, 1'b0, 1'b1);
+        begin
+          #(ResetNs + 0.5);
+          photons_after_reset("photons_reset", 1'b0);
+        end
+      join
       tag_override = TagNormal;
       while (search_running || $realtime - idle_since < 2500.0)
         @(posedge clk_ts);
@@ -2495,7 +2736,13 @@ module mangerite_alt_tb;
       ts_cycles(10 + 3 * k);
       #1;
       tag_override = TagIgnored;
-      pulse_resets(1'b1, 1'b0, 1'b0, ResetNs, 1'b1);
+      fork
+        pulse_resets(1'b1, 1'b0, 1'b0, ResetNs, 1'b1);
+        begin
+          #(ResetNs + 0.5);
+          photons_after_reset("photons_reset", 1'b1);
+        end
+      join
       drain_queue();
       tag_override = TagNormal;
     end
