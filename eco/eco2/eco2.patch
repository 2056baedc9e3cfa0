diff -ruN a/model/binner.py b/model/binner.py
--- a/model/binner.py
+++ b/model/binner.py
@@ -57,9 +57,9 @@
         kind = (record >> 30) & 3
 
         if kind == PHOTON:
-            self.photons = (self.photons + 1) & 0xffffffff
             if self.detector_mask & (1 << ((record >> 8) & 1)):
                 return None
+            self.photons = (self.photons + 1) & 0xffffffff
             wa, wb = self.weights[record & 0x1ff]
             self.add_photon(wa, wb)
             return None
diff -ruN a/model/engine.py b/model/engine.py
--- a/model/engine.py
+++ b/model/engine.py
@@ -2,6 +2,7 @@
 from .core import Core
 
 CONTROL_MASK = 0x3f0f
+REVISION = 2
 
 
 class Engine:
@@ -57,6 +58,10 @@
         return flags
 
     @property
+    def info(self):
+        return (REVISION << 4) | self.core.correlator.lanes
+
+    @property
     def counters(self):
         return {
             "PHOTONS": self.binner.photons,
diff -ruN a/model/make_mask_vectors.py b/model/make_mask_vectors.py
--- a/model/make_mask_vectors.py
+++ b/model/make_mask_vectors.py
@@ -40,6 +40,8 @@
 TABLE_READ = 0x10
 TRAFFIC = 0x11
 END = 0x12
+PHOTONS_MIN = 0x13
+PHOTONS_MAX = 0x14
 
 RESET_TDC = 0
 RESET_CORE = 1
@@ -188,10 +190,14 @@
         self.base_pixels = counters["PIXELS"]
         self.base_reads = self.reads
 
-    def check(self, reads_low=None, reads_high=None):
+    def check(self, reads_low=None, reads_high=None, photons=None):
         counters = self.engine.counters
         self.operation(DRAIN, len(self.lower))
-        self.operation(PHOTONS, counters["PHOTONS"] - self.base_photons)
+        if photons is None:
+            self.operation(PHOTONS, counters["PHOTONS"] - self.base_photons)
+        else:
+            self.operation(PHOTONS_MIN, photons[0] - self.base_photons)
+            self.operation(PHOTONS_MAX, photons[1] - self.base_photons)
         self.operation(PIXELS, counters["PIXELS"] - self.base_pixels)
         reads = self.reads - self.base_reads
         self.operation(READS_MIN, reads if reads_low is None else reads_low)
@@ -252,7 +258,8 @@
         self.control = late.control
         low_reads, high_reads = sorted((early_reads, late_reads))
         self.reads += low_reads
-        return high_reads - low_reads
+        photons = sorted((early.counters["PHOTONS"], late.counters["PHOTONS"]))
+        return high_reads - low_reads, photons
 
     def split_words(self, photons, value, marker):
         words = set()
@@ -383,8 +390,8 @@
             detector = changed if index % 3 else 1 - changed
             photons.append(traffic.photon(detector, ONE_SIGN_BINS))
         rest = [traffic.marker(PIXEL_MARKER)] + traffic.pixel(8) + traffic.line(4)
-        spread = program.live_change(ACQUIRE | mask_bits(new), photons, rest, 150)
-        program.check(program.reads - program.base_reads, program.reads - program.base_reads + spread)
+        spread, photon_bounds = program.live_change(ACQUIRE | mask_bits(new), photons, rest, 150)
+        program.check(program.reads - program.base_reads, program.reads - program.base_reads + spread, photon_bounds)
     program.snapshot()
     program.records([traffic.marker(FRAME_MARKER)])
     program.check()
@@ -407,7 +414,7 @@
         for _ in range(6):
             junk += traffic.line(generator.randint(5, 10))
         if which == RESET_APB:
-            # presetn falls in a burst of masked photons, which clk_tdc must count and never read
+            # presetn falls in a burst of masked photons, which clk_tdc must neither count nor read
             program.write_control(ACQUIRE | mask_bits(mask))
             detector = None if mask == 3 else mask - 1
             program.hold(junk + traffic.photons(64, detector), 64)
@@ -459,7 +466,7 @@
     program.check()
     program.check_overflow()
 
-    # masked photons past the limit are counted and read nothing
+    # masked photons past the limit are neither counted nor read
     program.snapshot()
     program.records(traffic.photons(600, 1))
     program.check()
diff -ruN a/rtl/binner.sv b/rtl/binner.sv
--- a/rtl/binner.sv
+++ b/rtl/binner.sv
@@ -79,7 +79,7 @@
   assign take_photon = take_record && (ph_data[31:30] == RECORD_PHOTON);
   assign stop_insert = stop_pending && room_open && write_open;
 
-  // A photon of a masked detector is counted as accepted, but never reaches the pixel sums or the table.
+  // A photon of a masked detector is accepted, but is not counted and never reaches the pixel sums or the table.
   assign take_bin = take_photon && !detector_mask[ph_data[8]];
 
   // Records are taken under the copy of RUN that was current when ph_ready was decided,
@@ -226,7 +226,7 @@
   assign push_data = (stage3_kind == ENTRY_PIXEL) ? {pixel_count, pixel_b, pixel_a} : 32'd0;
 
   // event pulses
-  assign photon_accepted = take_photon;
+  assign photon_accepted = take_bin;
   assign pixel_closed = push && (stage3_kind == ENTRY_PIXEL);
   assign photon_overflow = stage3_photon && count_full && write_open;
 
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -51,7 +51,7 @@
   localparam logic [9:0] INDEX_LINES_INVALID = 10'h007;
   localparam logic [9:0] INDEX_WINDOWS = 10'h008;
   localparam logic [5:0] TIMEOUT_LAST = 6'd63;
-  localparam logic [3:0] REVISION = 4'd1;
+  localparam logic [3:0] REVISION = 4'd2;
 
   typedef enum logic [1:0] {
     APB_IDLE,
diff -ruN a/tb/mask_vectors/both.hex b/tb/mask_vectors/both.hex
--- a/tb/mask_vectors/both.hex
+++ b/tb/mask_vectors/both.hex
@@ -1223,7 +1223,7 @@
 00b0fd72d0
 00ec255553
 060000005a
-0a0000046a
+0a00000000
 0b0000004d
 0c00000000
 0d00000000
diff -ruN a/tb/mask_vectors/count_limit.hex b/tb/mask_vectors/count_limit.hex
--- a/tb/mask_vectors/count_limit.hex
+++ b/tb/mask_vectors/count_limit.hex
@@ -617,7 +617,7 @@
 000e581b95
 00038c1940
 0600000002
-0a00000258
+0a00000000
 0b00000000
 0c00000000
 0d00000000
@@ -632,7 +632,7 @@
 0094ba77b6
 00ff7c9195
 0600000006
-0a00000002
+0a00000001
 0b00000002
 0c00000001
 0d00000001
diff -ruN a/tb/mask_vectors/detector0.hex b/tb/mask_vectors/detector0.hex
--- a/tb/mask_vectors/detector0.hex
+++ b/tb/mask_vectors/detector0.hex
@@ -1273,7 +1273,7 @@
 00b5f3fca8
 00c22fe988
 060000006f
-0a00000487
+0a000001b0
 0b00000062
 0c000001b0
 0d000001b0
diff -ruN a/tb/mask_vectors/detector1.hex b/tb/mask_vectors/detector1.hex
--- a/tb/mask_vectors/detector1.hex
+++ b/tb/mask_vectors/detector1.hex
@@ -1247,7 +1247,7 @@
 0097bdaf6d
 00c27881a1
 060000006a
-0a00000472
+0a000002bd
 0b0000005d
 0c000002bd
 0d000002bd
diff -ruN a/tb/mask_vectors/registers.hex b/tb/mask_vectors/registers.hex
--- a/tb/mask_vectors/registers.hex
+++ b/tb/mask_vectors/registers.hex
@@ -988,7 +988,7 @@
 00093ccd36
 00d8b4fd75
 060000001a
-0a000003a5
+0a0000014f
 0b00000014
 0c0000014f
 0d0000014f
diff -ruN a/tb/mask_vectors/reset_apb.hex b/tb/mask_vectors/reset_apb.hex
--- a/tb/mask_vectors/reset_apb.hex
+++ b/tb/mask_vectors/reset_apb.hex
@@ -87,7 +87,7 @@
 005520b038
 008cfd88c9
 060000001d
-0a00000036
+0a00000017
 0b0000001a
 0c00000017
 0d00000017
diff -ruN a/tb/mask_vectors/reset_core.hex b/tb/mask_vectors/reset_core.hex
--- a/tb/mask_vectors/reset_core.hex
+++ b/tb/mask_vectors/reset_core.hex
@@ -73,7 +73,7 @@
 00615b04d3
 00910871b7
 0600000016
-0a0000002f
+0a0000001b
 0b00000013
 0c0000001b
 0d0000001b
@@ -342,7 +342,7 @@
 0069ad55e8
 009be564a3
 0600000033
-0a00000057
+0a0000002c
 0b00000019
 0c0000002c
 0d0000002c
@@ -613,7 +613,7 @@
 0056a8a0ea
 00aecf9b34
 0600000051
-0a0000004c
+0a00000020
 0b0000001a
 0c00000020
 0d00000020
@@ -864,7 +864,7 @@
 007bf84a27
 008264beb6
 060000006e
-0a00000048
+0a00000000
 0b00000019
 0c00000000
 0d00000000
@@ -1124,7 +1124,7 @@
 0045486a7a
 008480e998
 060000008b
-0a00000052
+0a00000000
 0b00000019
 0c00000000
 0d00000000
@@ -1415,7 +1415,7 @@
 00514bb6a5
 00a9d7846c
 06000000af
-0a00000057
+0a0000002a
 0b00000020
 0c0000002a
 0d0000002a
@@ -1688,7 +1688,7 @@
 005f155c04
 008b4be7a9
 06000000d0
-0a00000052
+0a00000000
 0b0000001d
 0c00000000
 0d00000000
@@ -1963,7 +1963,7 @@
 006c2650f4
 00b618859f
 06000000f6
-0a0000005c
+0a00000028
 0b00000022
 0c00000028
 0d00000028
@@ -2227,7 +2227,7 @@
 004cf5afac
 00a82fd96d
 0600000118
-0a0000005a
+0a0000002b
 0b0000001e
 0c0000002b
 0d0000002b
@@ -2448,7 +2448,7 @@
 00435c383e
 0093fb68d4
 060000012d
-0a00000044
+0a00000000
 0b00000011
 0c00000000
 0d00000000
@@ -2720,7 +2720,7 @@
 007a5ba58e
 00bf822cbe
 060000014c
-0a0000005a
+0a00000031
 0b0000001b
 0c00000031
 0d00000031
diff -ruN a/tb/mask_vectors/reset_tdc.hex b/tb/mask_vectors/reset_tdc.hex
--- a/tb/mask_vectors/reset_tdc.hex
+++ b/tb/mask_vectors/reset_tdc.hex
@@ -68,7 +68,7 @@
 006ea78a5b
 008d43c1f8
 0600000017
-0a00000029
+0a00000014
 0b00000014
 0c00000014
 0d00000014
@@ -312,7 +312,7 @@
 00502c23c7
 00bb7d1753
 0600000030
-0a00000046
+0a00000023
 0b00000015
 0c00000023
 0d00000023
@@ -654,7 +654,7 @@
 005d74b282
 00a7291e3c
 060000005e
-0a00000072
+0a0000003f
 0b0000002a
 0c0000003f
 0d0000003f
@@ -978,7 +978,7 @@
 007710bebb
 009ea01f8f
 060000008d
-0a0000007c
+0a00000000
 0b0000002b
 0c00000000
 0d00000000
@@ -1296,7 +1296,7 @@
 007c3e3383
 00985f36ae
 06000000b0
-0a0000005b
+0a00000000
 0b0000001f
 0c00000000
 0d00000000
@@ -1614,7 +1614,7 @@
 0068674660
 009143fbf4
 06000000df
-0a0000006b
+0a00000030
 0b0000002b
 0c00000030
 0d00000030
@@ -1876,7 +1876,7 @@
 006873dc36
 009e5e6197
 06000000fa
-0a00000056
+0a00000000
 0b00000017
 0c00000000
 0d00000000
@@ -2129,7 +2129,7 @@
 0049f0b660
 008ceae6a1
 0600000117
-0a0000004d
+0a00000028
 0b00000019
 0c00000028
 0d00000028
@@ -2418,7 +2418,7 @@
 0068df111f
 00810fcf21
 060000013f
-0a0000006f
+0a0000002f
 0b00000024
 0c0000002f
 0d0000002f
@@ -2677,7 +2677,7 @@
 005f0820bb
 00a99a0097
 0600000154
-0a00000040
+0a00000000
 0b00000011
 0c00000000
 0d00000000
@@ -2972,7 +2972,7 @@
 0069089253
 00b0944175
 0600000171
-0a0000004f
+0a0000002a
 0b00000019
 0c0000002a
 0d0000002a
diff -ruN a/tb/mask_vectors/running.hex b/tb/mask_vectors/running.hex
--- a/tb/mask_vectors/running.hex
+++ b/tb/mask_vectors/running.hex
@@ -1,4 +1,4 @@
-// written by python3 -m model.make_mask_vectors: 1867 operations {operation[7:0], data[31:0]}
+// written by python3 -m model.make_mask_vectors: 1875 operations {operation[7:0], data[31:0]}
 110000005a
 0600000000
 0200003f03
@@ -229,7 +229,8 @@
 005f5c85c4
 009640600c
 0600000012
-0a000000cb
+130000004c
+14000000c4
 0b0000000b
 0c0000004c
 0d000000c4
@@ -459,7 +460,8 @@
 006342c0d5
 00b2511f14
 060000001f
-0a000000d1
+1300000051
+14000000c9
 0b0000000b
 0c00000051
 0d000000c9
@@ -690,7 +692,8 @@
 006f0c48c8
 00a29e8315
 060000002c
-0a000000d2
+1300000050
+14000000c8
 0b0000000b
 0c00000050
 0d000000c8
@@ -921,7 +924,8 @@
 004166794e
 00bb564b9b
 0600000039
-0a000000d2
+1300000053
+14000000cb
 0b0000000b
 0c00000053
 0d000000cb
@@ -1150,7 +1154,8 @@
 004d068544
 008470e882
 0600000046
-0a000000ce
+1300000003
+140000007b
 0b0000000b
 0c00000003
 0d0000007b
@@ -1382,7 +1387,8 @@
 004c67f7fa
 008319e7fa
 0600000053
-0a000000d3
+130000000b
+1400000083
 0b0000000b
 0c0000000b
 0d00000083
@@ -1619,7 +1625,8 @@
 006c8c728c
 0097b73dec
 0600000060
-0a000000d6
+1300000008
+1400000080
 0b0000000b
 0c00000008
 0d00000080
@@ -1853,7 +1860,8 @@
 006c8bc765
 00b110d1ef
 060000006d
-0a000000d5
+1300000009
+1400000081
 0b0000000b
 0c00000009
 0d00000081
diff -ruN a/tb/mask_vectors/stopped.hex b/tb/mask_vectors/stopped.hex
--- a/tb/mask_vectors/stopped.hex
+++ b/tb/mask_vectors/stopped.hex
@@ -195,7 +195,7 @@
 002465012f
 007ed8f9dc
 060000002d
-0a00000047
+0a0000002a
 0b0000000f
 0c0000002a
 0d0000002a
@@ -374,7 +374,7 @@
 00024bf6ad
 005efe65ea
 060000004c
-0a0000006f
+0a00000035
 0b0000001b
 0c00000035
 0d00000035
@@ -527,7 +527,7 @@
 001f93f844
 004805d080
 0600000065
-0a0000005d
+0a00000000
 0b00000015
 0c00000000
 0d00000000
@@ -841,7 +841,7 @@
 00155bdb02
 005af1db91
 06000000a4
-0a00000067
+0a00000033
 0b00000020
 0c00000033
 0d00000033
diff -ruN a/tb/mask_vectors/table_enable.hex b/tb/mask_vectors/table_enable.hex
--- a/tb/mask_vectors/table_enable.hex
+++ b/tb/mask_vectors/table_enable.hex
@@ -279,7 +279,7 @@
 003b07b0ef
 00541efd60
 0600000003
-0a00000108
+0a00000000
 0b00000002
 0c00000000
 0d00000000
@@ -705,7 +705,7 @@
 006ed1ad47
 00a2c3d9e4
 060000000d
-0a0000008c
+0a00000046
 0b00000007
 0c00000046
 0d00000046
@@ -1254,7 +1254,7 @@
 0007b7b99d
 00669dbfbd
 0600000012
-0a00000108
+0a00000000
 0b00000002
 0c00000000
 0d00000000
@@ -1409,7 +1409,7 @@
 0055d61cb0
 009d040d86
 060000001a
-0a0000008d
+0a00000045
 0b00000007
 0c00000045
 0d00000045
@@ -1686,7 +1686,7 @@
 0006e47882
 00542bfecd
 060000001d
-0a00000108
+0a00000000
 0b00000002
 0c00000000
 0d00000000
@@ -1958,7 +1958,7 @@
 002af1a978
 004b96d409
 060000001f
-0a00000108
+0a00000000
 0b00000002
 0c00000000
 0d00000000
@@ -2118,7 +2118,7 @@
 006714e803
 0093c988cd
 0600000027
-0a00000092
+0a00000000
 0b00000007
 0c00000000
 0d00000000
diff -ruN a/tb/rics_tb.sv b/tb/rics_tb.sv
--- a/tb/rics_tb.sv
+++ b/tb/rics_tb.sv
@@ -247,11 +247,13 @@
   localparam bit [7:0] OP_TABLE_READ = 8'h10;
   localparam bit [7:0] OP_TRAFFIC = 8'h11;
   localparam bit [7:0] OP_END = 8'h12;
+  localparam bit [7:0] OP_PHOTONS_MIN = 8'h13;
+  localparam bit [7:0] OP_PHOTONS_MAX = 8'h14;
   localparam int PROGRAM_SIZE = 8192;
   localparam int EXPECTED_SIZE = 2048;
   localparam int SPLIT_SIZE = 4096;
   localparam int MOST_OPEN_PIXELS = 64;
-  localparam string MASK_VECTORS = "tb/mask_vectors/";
+  localparam string MASK_VECTORS = "build/eco2/tb/mask_vectors/";
 
   bit [39:0] program_words [PROGRAM_SIZE];
   bit [35:0] lower_words [EXPECTED_SIZE];
@@ -267,6 +269,7 @@
   bit mask_program_on;
   bit count_reads;
   bit [31:0] async_control;
+  bit [1:0] program_mask;
   bit [31:0] base_photons;
   bit [31:0] base_pixels;
   longint base_reads;
@@ -693,7 +696,7 @@
       if (ph_valid && !ph_ready) photon_stall_cycles++;
       if (ph_valid && ph_ready) begin
         model_record(ph_data);
-        if (counting_photons && ph_data[31:30] == KIND_PHOTON) photons_counted++;
+        if (counting_photons && ph_data[31:30] == KIND_PHOTON && !program_mask[ph_data[8]]) photons_counted++;
         if (photon_queue.size() > 0) void'(photon_queue.pop_front());
       end
     end
@@ -1138,8 +1141,8 @@
   task automatic check_info();
     bit [31:0] info;
     apb_read(INFO_ADDRESS, info);
-    if (info[31:8] != 0 || info[7:4] != 1 || info[3:0] < 4 || info[3:0] > 8) begin
-      fail($sformatf("INFO %h: LANES outside 4 to 8, REVISION not 1 or reserved bits set", info));
+    if (info[31:8] != 0 || info[7:4] != 2 || info[3:0] < 4 || info[3:0] > 8) begin
+      fail($sformatf("INFO %h: LANES outside 4 to 8, REVISION not 2 or reserved bits set", info));
     end
     $display("rics_tb: LANES %0d", info[3:0]);
   endtask
@@ -2303,7 +2306,7 @@
     if (which == 2) begin
       apb_read(PHOTONS_ADDRESS, read_data);
       if (read_data - photons_before < photons_counted) begin
-        fail($sformatf("PHOTONS rose by %0d around presetn, but %0d photons were accepted before its release",
+        fail($sformatf("PHOTONS rose by %0d around presetn, but %0d photons of unmasked detectors were accepted before its release",
                        read_data - photons_before, photons_counted));
       end
       // RUN stops acceptance a cycle after the cleared mask arrives, so one photon may be read then
@@ -2331,6 +2334,19 @@
     if (value - base != expected) fail($sformatf("%s rose by %0d, expected %0d", name, value - base, expected));
   endtask
 
+  // a mask change while RUN is 1 leaves PHOTONS between its values under the old and the new mask
+  task automatic expect_count_bound(bit [11:0] address, bit [31:0] base, bit [31:0] bound, bit upper, string name);
+    bit [31:0] value;
+    string limit;
+    limit = upper ? "at most" : "at least";
+    wait_records_taken();
+    apb_read(address, value);
+    $display("rics_tb: %s rose by %0d, %s %0d", name, value - base, limit, bound);
+    if (upper ? value - base > bound : value - base < bound) begin
+      fail($sformatf("%s rose by %0d, expected %s %0d", name, value - base, limit, bound));
+    end
+  endtask
+
   task automatic expect_status(bit [7:0] mask, bit [7:0] expected);
     bit [31:0] status;
     wait_records_taken();
@@ -2362,14 +2378,17 @@
         OP_CONTROL: begin
           wait_records_taken();
           apb_write(CONTROL_ADDRESS, data);
+          program_mask = data[3:2];
           wait_config_idle();
         end
         OP_CONTROL_LIVE: begin
           apb_write(CONTROL_ADDRESS, data);
+          program_mask = data[3:2];
           wait_config_idle();
         end
         OP_WRITE_ASYNC: begin
           async_control = data;
+          program_mask = data[3:2];
           fork
             write_control_async();
           join_none
@@ -2380,6 +2399,8 @@
         OP_RESET: reset_point(data);
         OP_SNAPSHOT: take_snapshot();
         OP_PHOTONS: expect_count(PHOTONS_ADDRESS, base_photons, data, "PHOTONS");
+        OP_PHOTONS_MIN: expect_count_bound(PHOTONS_ADDRESS, base_photons, data, 0, "PHOTONS");
+        OP_PHOTONS_MAX: expect_count_bound(PHOTONS_ADDRESS, base_photons, data, 1, "PHOTONS");
         OP_PIXELS: expect_count(PIXELS_ADDRESS, base_pixels, data, "PIXELS");
         OP_READS_MIN, OP_READS_MAX: begin
           wait_records_taken();
@@ -2664,6 +2685,7 @@
     photon_pause = 0;
     counting_photons = 0;
     photons_counted = 0;
+    program_mask = 0;
     mask_program_on = 0;
     open_pixels_expected = 0;
     open_pixels_seen = 0;
diff -ruN a/tests/cases/detector_mask/mask_both_detectors.case b/tests/cases/detector_mask/mask_both_detectors.case
--- a/tests/cases/detector_mask/mask_both_detectors.case
+++ b/tests/cases/detector_mask/mask_both_detectors.case
@@ -1,4 +1,4 @@
-# with both detectors masked every pixel closes empty, and markers and counters are unaffected
+# with both detectors masked every pixel closes empty, PHOTONS stays unchanged, and markers and PIXELS are unaffected
 weight 0 5 10 -3
 weight 1 5 100 50
 control 0xf
@@ -16,6 +16,6 @@
 expect line_end 0 1 256
 expect frame_end 1 1 1
 expect lag 0 0 0 0 0 0
-expect counter PHOTONS 768
+expect counter PHOTONS 0
 expect counter PIXELS 256
 expect status none
diff -ruN a/tests/cases/detector_mask/mask_count_limit.case b/tests/cases/detector_mask/mask_count_limit.case
--- a/tests/cases/detector_mask/mask_count_limit.case
+++ b/tests/cases/detector_mask/mask_count_limit.case
@@ -11,6 +11,6 @@
 
 expect pixel 0 2 20 -6
 expect pixel 1 255 2047 -2048
-expect counter PHOTONS 2097158
+expect counter PHOTONS 1048578
 expect counter PIXELS 2
 expect status none
diff -ruN a/tests/cases/detector_mask/mask_detector_one.case b/tests/cases/detector_mask/mask_detector_one.case
--- a/tests/cases/detector_mask/mask_detector_one.case
+++ b/tests/cases/detector_mask/mask_detector_one.case
@@ -17,6 +17,6 @@
 expect pixel 1 0 0 0
 expect pixel 2 2 20 -6
 expect line_end 0 0 3
-expect counter PHOTONS 12
+expect counter PHOTONS 5
 expect counter PIXELS 3
 expect status none
diff -ruN a/tests/cases/detector_mask/mask_detector_zero.case b/tests/cases/detector_mask/mask_detector_zero.case
--- a/tests/cases/detector_mask/mask_detector_zero.case
+++ b/tests/cases/detector_mask/mask_detector_zero.case
@@ -1,4 +1,4 @@
-# bit 2 masks detector 0, whose photons are counted in PHOTONS but left out of the pixel
+# bit 2 masks detector 0, whose photons are left out of PHOTONS and of the pixel
 weight 0 5 10 -3
 weight 1 5 100 50
 weight 1 6 -7 20
@@ -17,6 +17,6 @@
 expect pixel 1 4 -28 80
 expect pixel 2 0 0 0
 expect line_end 0 0 3
-expect counter PHOTONS 12
+expect counter PHOTONS 7
 expect counter PIXELS 3
 expect status none
diff -ruN a/tests/cases/detector_mask/mask_with_run.case b/tests/cases/detector_mask/mask_with_run.case
--- a/tests/cases/detector_mask/mask_with_run.case
+++ b/tests/cases/detector_mask/mask_with_run.case
@@ -23,5 +23,5 @@
 expect pixel 1 2 110 47
 expect pixel 2 1 100 50
 expect count pixel 3
-expect counter PHOTONS 6
+expect counter PHOTONS 4
 expect counter PIXELS 3
diff -ruN a/tests/test_detector_mask.py b/tests/test_detector_mask.py
--- a/tests/test_detector_mask.py
+++ b/tests/test_detector_mask.py
@@ -54,12 +54,11 @@
         return entry
 
 
-class MaskedUncountedBinner(Binner):
+class MaskedCountedBinner(Binner):
     def take(self, record):
-        photons = self.photons
         entry = super().take(record)
         if self.run and is_photon(record) and (self.detector_mask >> detector(record)) & 1:
-            self.photons = photons
+            self.photons = (self.photons + 1) & 0xffffffff
         return entry
 
 
@@ -86,7 +85,7 @@
 VARIANTS = [
     ("mask_detector_zero", SwappedMaskBinner),
     ("mask_detector_one", MaskIgnoredBinner),
-    ("mask_both_detectors", MaskedUncountedBinner),
+    ("mask_both_detectors", MaskedCountedBinner),
     ("mask_count_limit", LimitBeforeMaskBinner),
     ("mask_with_run", LateMaskBinner),
 ]
@@ -158,7 +157,7 @@
     assert masked.status == filtered.status
 
     photons = sum(1 for record in records if is_photon(record))
-    assert masked.counters == dict(filtered.counters, PHOTONS=photons)
+    assert masked.counters == filtered.counters
     assert filtered.counters["PHOTONS"] < photons
 
 
@@ -173,7 +172,7 @@
     assert all(pixel_fields(data) == (0, 0, 0) for data in pixels)
     assert all(sums == (0, 0, 0) for window in masked.windows for sums in window)
     assert masked.counters["PIXELS"] == plain.counters["PIXELS"]
-    assert masked.counters["PHOTONS"] == plain.counters["PHOTONS"]
+    assert masked.counters["PHOTONS"] == 0
     assert masked.counters["LINES_VALID"] == plain.counters["LINES_VALID"] == 6
 
 
diff -ruN a/tests/test_masked_photons.py b/tests/test_masked_photons.py
--- a/tests/test_masked_photons.py
+++ b/tests/test_masked_photons.py
@@ -0,0 +1,73 @@
+import random
+import sys
+from pathlib import Path
+
+import pytest
+
+sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
+
+from model.binner import COUNT_LIMIT  # noqa: E402
+from model.engine import Engine  # noqa: E402
+from model.words import LINE_MARKER, PIXEL_MARKER, TAG_PIXEL, marker_record, photon_record, pixel_fields  # noqa: E402
+
+RUN = 0x1
+PIXEL_OUT = 0x2
+
+
+def mask_bits(mask):
+    return mask << 2
+
+
+def pixel_counts(engine):
+    return [pixel_fields(data)[0] for tag, data in engine.pixel_stream if tag == TAG_PIXEL]
+
+
+def random_pixels(generator, pixels):
+    records = []
+    for _ in range(pixels):
+        for _ in range(generator.randint(0, 40)):
+            records.append(photon_record(generator.randint(0, 1), generator.randint(0, 255)))
+        records.append(marker_record(PIXEL_MARKER))
+    return records + [marker_record(LINE_MARKER)]
+
+
+def test_info_reads_revision_two():
+    engine = Engine([0] * 512)
+    assert engine.info == (2 << 4) | 4
+
+
+@pytest.mark.parametrize("mask", [0, 1, 2, 3])
+def test_photons_are_the_photons_in_pixels(mask):
+    generator = random.Random(mask)
+    records = random_pixels(generator, 200)
+    engine = Engine([0] * 512, control=RUN | PIXEL_OUT | mask_bits(mask)).feed(records)
+    unmasked = sum(1 for record in records if record >> 30 == 0 and not (mask >> ((record >> 8) & 1)) & 1)
+    assert engine.counters["PHOTONS"] == sum(pixel_counts(engine)) == unmasked
+    if mask:
+        assert unmasked < sum(1 for record in records if record >> 30 == 0)
+
+
+def test_mask_change_moves_photons_and_pixel_at_one_photon():
+    generator = random.Random(5)
+    open_pixel = [photon_record(generator.randint(0, 1), 7) for _ in range(60)]
+    counts = set()
+    for switch in range(len(open_pixel) + 1):
+        engine = Engine([0] * 512, control=RUN | PIXEL_OUT | mask_bits(1))
+        engine.feed(open_pixel[:switch] + [("control", RUN | PIXEL_OUT | mask_bits(2))] + open_pixel[switch:])
+        engine.feed([marker_record(PIXEL_MARKER)])
+        assert engine.counters["PHOTONS"] == pixel_counts(engine)[0]
+        counts.add(pixel_counts(engine)[0])
+    assert len(counts) > 10
+
+
+def test_count_limit_counts_dropped_photons_and_not_masked_ones():
+    engine = Engine([0] * 512, control=RUN | PIXEL_OUT | mask_bits(2))
+    detector0 = photon_record(0, 3)
+    detector1 = photon_record(1, 3)
+    engine.feed([detector0] * COUNT_LIMIT + [detector1] * 300)
+    assert engine.counters["PHOTONS"] == COUNT_LIMIT
+    assert "PHOTON_OVERFLOW" not in engine.status
+    engine.feed([detector0] * 5 + [detector1] * 300 + [marker_record(PIXEL_MARKER)])
+    assert engine.counters["PHOTONS"] == COUNT_LIMIT + 5
+    assert "PHOTON_OVERFLOW" in engine.status
+    assert pixel_counts(engine) == [255]
