diff --git a/model/README.rst b/model/README.rst
index 4451c61..0ee5a53 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -35,6 +35,8 @@ Generator options
      - Meaning
    * - ``--candidates``, ``--scale``, ``--occasions``, ``--threshold``
      - the settings C, S, OCCASIONS and T
+   * - ``--tag``
+     - TAG of the CARRIER register, which the report header carries in bits 23:16 (default 0)
    * - ``--seed``
      - seed of the noise, replicas and antenna phases
    * - ``--accumulations``
@@ -54,7 +56,8 @@ is reproduced byte for byte by ``tests/cases/regenerate.sh``.
 Case files
 ----------
 
-The file formats are those shared with the testbenches. ``meta.hex`` holds, in this order:
+The file formats are those shared with the testbenches. ``settings.hex`` holds C, S, OCCASIONS, T and TAG, one a line.
+Cases written before release 1.1 hold no TAG and are refused by ``check``. ``meta.hex`` holds, in this order:
 
 * one line per accumulation with the stream index of the last sample of its last window;
 * the number of beats in ``stream.hex``;
diff --git a/model/rim_model.py b/model/rim_model.py
index 6693fe3..186e04f 100755
--- a/model/rim_model.py
+++ b/model/rim_model.py
@@ -145,7 +145,7 @@ def occasion_cycles_register(completed):
 
 
 def report_beats(peak, delay, total, settings, sequence, ring_start):
-    candidates, _, occasions, threshold = settings
+    candidates, _, occasions, threshold, tag = settings
     mask = 0
     beats = []
     for k in range(candidates):
@@ -154,7 +154,7 @@ def report_beats(peak, delay, total, settings, sequence, ring_start):
         beats.append((int(hit) << 63) | (k << 56) | (int(delay[k]) << 32) | int(peak[k]))
         beats.append(int(total[k]))
     head = (REPORT_TYPE << 56) | (mask << 48) | (candidates << 40) | (occasions << 32)
-    head |= ((sequence & 0xFF) << 24) | (ring_start & 0x7FF)
+    head |= ((sequence & 0xFF) << 24) | (tag << 16) | (ring_start & 0x7FF)
     return [head] + beats
 
 
@@ -170,7 +170,7 @@ def window_starts(flags):
 
 def run(case):
     """Computes every expected output of a case."""
-    candidates, shift, occasions, threshold = case["settings"]
+    candidates, shift, occasions, threshold, _ = case["settings"]
     chips_i, chips_q = unpack_replicas(case["replicas"])
     samples = case["samples"]
     starts = window_starts(case["flags"])
@@ -218,6 +218,9 @@ def read_hex(path):
 
 
 def load_case(folder):
+    settings = tuple(read_hex(os.path.join(folder, "settings.hex")))
+    if len(settings) != 5:
+        raise ValueError("%s/settings.hex holds %d values, not C, S, OCCASIONS, T and TAG" % (folder, len(settings)))
     beats = read_hex(os.path.join(folder, "stream.hex"))
     flags = np.array([(beat >> 96) & 1 for beat in beats], dtype=np.int64)
     samples = np.array([unpack_sample(beat) for beat in beats], dtype=np.int64).reshape(-1, ANTENNAS, 2)
@@ -226,7 +229,7 @@ def load_case(folder):
         "samples": samples,
         "beats": beats,
         "replicas": read_hex(os.path.join(folder, "replicas.hex")),
-        "settings": tuple(read_hex(os.path.join(folder, "settings.hex"))),
+        "settings": settings,
     }
 
 
@@ -275,6 +278,8 @@ def canonical_command(args):
         words += ["--noise", str(args.noise)]
     if args.saturate:
         words.append("--saturate")
+    if args.tag:
+        words += ["--tag", "0x%02x" % args.tag]
     return " ".join(words)
 
 
@@ -313,7 +318,7 @@ def generate(args):
     flags[starts] = 1
     beats = [(int(flags[j]) << 96) | pack_sample(samples[j]) for j in range(length)]
     replicas = [pack_replica(chips_i[n], chips_q[n]) for n in range(CHIPS)]
-    settings = (args.candidates, args.scale, args.occasions, args.threshold)
+    settings = (args.candidates, args.scale, args.occasions, args.threshold, args.tag)
     return {"flags": flags, "samples": samples, "beats": beats, "replicas": replicas, "settings": settings}
 
 
@@ -322,6 +327,8 @@ def command_gen(args):
         sys.exit("candidates must be 1 to 8")
     if not 0 <= args.scale < 64 or not 1 <= args.occasions <= 255 or not 0 <= args.threshold < 1 << 16:
         sys.exit("scale, occasions or threshold out of range")
+    if not 0 <= args.tag <= 255:
+        sys.exit("tag must be 0 to 255")
     if args.saturate and args.signal:
         sys.exit("--saturate takes no --signal")
     case = generate(args)
@@ -363,6 +370,7 @@ def main():
     gen.add_argument("--scale", type=int, required=True)
     gen.add_argument("--occasions", type=int, required=True)
     gen.add_argument("--threshold", type=int, required=True)
+    gen.add_argument("--tag", type=lambda text: int(text, 0), default=0, help="CARRIER TAG, committed with the settings")
     gen.add_argument("--accumulations", type=int, default=1)
     gen.add_argument("--lead", type=int, default=0, help="noise samples before the first window")
     gen.add_argument("--gap", type=int, default=0, help="unflagged noise samples between windows")
diff --git a/model/test_model.py b/model/test_model.py
index 5dede70..ed947a9 100755
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -18,7 +18,7 @@ def make_case(samples, replicas, settings, starts):
     return {"flags": flags, "samples": np.array(samples, dtype=np.int64), "replicas": replicas, "settings": settings}
 
 
-def one_tap_case(shift, occasions, threshold):
+def one_tap_case(shift, occasions, threshold, tag=0):
     # chip 0 of candidate 0 is 1+2j, sample 5 of antenna 0 is 3+4j, all else 0
     replicas = [0] * model.CHIPS
     replicas[0] = model.pack_replica([1] + [0] * 7, [2] + [0] * 7)
@@ -26,7 +26,7 @@ def one_tap_case(shift, occasions, threshold):
     for w in range(occasions):
         samples[w * model.WINDOW + 5, 0] = (3, 4)
     starts = [w * model.WINDOW for w in range(occasions)]
-    return make_case(samples, replicas, (2, shift, occasions, threshold), starts)
+    return make_case(samples, replicas, (2, shift, occasions, threshold, tag), starts)
 
 
 def test_one_tap():
@@ -52,6 +52,15 @@ def test_scale_and_occasions():
     assert expected["report"][2] == 93
 
 
+def test_carrier_tag():
+    # TAG lands in header bits 23:16 only, and bits 15:11 stay 0 beside a full W
+    report = model.run(one_tap_case(0, 1, 128, 0xA5))["report"]
+    assert report[0] == 0x0101020100A50000 + WRONG, "%016x" % report[0]
+    assert report[1:] == model.run(one_tap_case(0, 1, 128))["report"][1:]
+    head = model.report_beats([0] * 8, [0] * 8, [1] * 8, (1, 0, 1, 128, 0xFF), 0xFF, 0x7FF)[0]
+    assert head == 0x01000101FFFF07FF, "%016x" % head
+
+
 def test_threshold_edge():
     # peak * 8192 = 125 * 8192 against T * 125: detected below T = 8192 only
     assert (model.run(one_tap_case(0, 1, 8191))["report"][0] >> 48) & 0xFF == 1
@@ -82,7 +91,7 @@ def test_every_entry_saturated():
     replicas = [model.pack_replica([-8] * 8, [-8] * 8)] * model.CHIPS
     samples = np.full((model.WINDOW, model.ANTENNAS, 2), -2048, dtype=np.int64)
     for threshold, mask in ((15, 0x03), (16, 0x00)):
-        expected = model.run(make_case(samples, replicas, (2, 0, 1, threshold), [0]))
+        expected = model.run(make_case(samples, replicas, (2, 0, 1, threshold, 0), [0]))
         report = expected["report"]
         assert (report[0] >> 48) & 0xFF == mask
         assert report[1] & 0x7FFFFFFFFFFFFFFF == 0x00000000FFFFFFFF
diff --git a/tb/rim_corr_tb.sv b/tb/rim_corr_tb.sv
index 58c19a6..37ba186 100644
--- a/tb/rim_corr_tb.sv
+++ b/tb/rim_corr_tb.sv
@@ -58,7 +58,7 @@ module rim_corr_tb;
   // case data
   logic [99:0] stream [STREAM_MAX];
   logic [63:0] replicas [CHIPS];
-  logic [31:0] settings [4];
+  logic [31:0] settings [5];
   logic [31:0] partitions [PARTITIONS * 24 * 64];
   logic [31:0] meta [64 + 2 * STREAM_MAX / WINDOW];
   int beats;
diff --git a/tb/rim_tb.sv b/tb/rim_tb.sv
index 3b85b89..4db3704 100644
--- a/tb/rim_tb.sv
+++ b/tb/rim_tb.sv
@@ -237,7 +237,7 @@ interface rim_tb_bus;
   // Case files, filled by rim_tb on request
   logic [99:0] case_stream [0:8191];
   logic [63:0] case_replicas [0:255];
-  logic [31:0] case_settings [0:3];
+  logic [31:0] case_settings [0:4];
   logic [63:0] case_report [0:1023];
   logic [31:0] case_meta [0:63];
 
@@ -257,7 +257,7 @@ class rim_tb_bench;
   localparam int HANDSHAKE_PCLK = 8;
   localparam int STATUS_AGE_PCLK = 12;
   localparam real RESET_MIN_NS = 48.0;
-  localparam logic [31:0] ID_VALUE = 32'h5249_4D01;
+  localparam logic [31:0] ID_VALUE = 32'h5249_4D02;
 
   // Earliest core confirmation after a reset rises (Hinsdale-RIM specification, section Resets)
   localparam real CONFIRM_MIN_NS = 52.0;
@@ -285,6 +285,7 @@ class rim_tb_bench;
   localparam logic [11:0] ADDR_OCCASIONS = 12'h01C;
   localparam logic [11:0] ADDR_THRESHOLD = 12'h020;
   localparam logic [11:0] ADDR_OCCASION_CYCLES = 12'h024;
+  localparam logic [11:0] ADDR_CARRIER = 12'h028;
   localparam logic [11:0] ADDR_REPLICA = 12'h800;
 
   localparam logic [31:0] CONTROL_ENABLE = 32'h1;
@@ -598,9 +599,19 @@ class rim_tb_bench;
   int case_reports = 0;
   longint stream_accepted_at [0:MAX_STREAM-1];
 
+  // The cases are read from the tree that holds this file, so a patched copy of the tree under
+  // build/ runs against its own cases even though the simulator starts in the project's root.
+  function automatic string tree_root();
+    string file = `__FILE__;
+    string tail = "tb/rim_tb.sv";
+    if (file.len() > tail.len() && file.substr(file.len() - tail.len(), file.len() - 1) == tail)
+      return file.substr(0, file.len() - tail.len() - 1);
+    return "";
+  endfunction
+
   task automatic load_case(input string name);
     int beats;
-    case_directory = {"tests/cases/", name};
+    case_directory = {tree_root(), "tests/cases/", name};
     bus.case_directory = case_directory;
     bus.case_request = 1'b1;
     wait (!bus.case_request);
@@ -609,7 +620,7 @@ class rim_tb_bench;
     while (case_stream_length < MAX_STREAM && bus.case_stream[case_stream_length][99:96] != 4'hF)
       case_stream_length++;
     case_candidates = bus.case_settings[0];
-    if (case_stream_length == 0 || $isunknown(bus.case_replicas[255]) || $isunknown(bus.case_settings[3])
+    if (case_stream_length == 0 || $isunknown(bus.case_replicas[255]) || $isunknown(bus.case_settings[4])
         || $isunknown(bus.case_meta[0]) || case_candidates < 1 || case_candidates > CANDIDATES) begin
       bus.fail($sformatf("case %s is missing or incomplete", case_directory));
       return;
@@ -620,9 +631,9 @@ class rim_tb_bench;
       case_reports++;
     if (case_reports == 0)
       bus.fail($sformatf("case %s holds no report", case_directory));
-    $display("case %s: %0d beats, C %0d, S %0d, occasions %0d, T %0d, %0d report(s)", case_directory,
+    $display("case %s: %0d beats, C %0d, S %0d, occasions %0d, T %0d, TAG %h, %0d report(s)", case_directory,
              case_stream_length, bus.case_settings[0], bus.case_settings[1], bus.case_settings[2], bus.case_settings[3],
-             case_reports);
+             bus.case_settings[4][7:0], case_reports);
   endtask
 
   task automatic load_replicas();
@@ -645,8 +656,14 @@ class rim_tb_bench;
     reg_read(ADDR_THRESHOLD, threshold);
   endtask
 
+  task automatic write_carrier(input int tag);
+    reg_write(ADDR_CARRIER, tag);
+    reg_read(ADDR_CARRIER, tag);
+  endtask
+
   task automatic write_case_settings();
     write_settings(bus.case_settings[0], bus.case_settings[1], bus.case_settings[2], bus.case_settings[3]);
+    write_carrier(bus.case_settings[4]);
   endtask
 
   task automatic enable_detector();
@@ -686,7 +703,8 @@ class rim_tb_bench;
 
     // cross-check of the case's own threshold test and fields
     if (expected_beats[0][63:56] != 8'h01 || expected_beats[0][47:40] != case_candidates
-        || expected_beats[0][39:32] != bus.case_settings[2][7:0])
+        || expected_beats[0][39:32] != bus.case_settings[2][7:0] || expected_beats[0][23:16] != bus.case_settings[4][7:0]
+        || expected_beats[0][15:11] != 5'd0)
       bus.fail($sformatf("case %s: report header %h does not match its settings", case_directory, expected_beats[0]));
     for (int k = 0; k < case_candidates; k++) begin
       logic detect;
@@ -754,6 +772,7 @@ class rim_tb_bench;
   // and would then wait for it, making its report late.
   int feed_spacing = 0;
   int threshold_override = -1;
+  int tag_override = -1;
   int feed_flag_extra [$];
   bit feed_filler = 1'b0;
   bit feed_filler_flag = 1'b0;
@@ -826,6 +845,8 @@ class rim_tb_bench;
     build_expected(report, ring_offset);
     if (threshold_override >= 0)
       override_threshold(threshold_override);
+    if (tag_override >= 0)
+      expected_beats[0][23:16] = 8'(tag_override);
     feed_filler = with_filler;
     feed_filler_stop = 1'b0;
     fork
@@ -1119,10 +1140,19 @@ class rim_tb_bench;
     reg_write(replica_lo(STAGED_WORD), ~bus.case_replicas[STAGED_WORD][31:0], 1'b1);
     disable_detector();
     reg_write(replica_hi(STAGED_WORD), bus.case_replicas[STAGED_WORD][63:32]);
+
+    // CARRIER is refused while enabled, and the next enable commits a new TAG
+    enable_detector();
+    reg_write(ADDR_CARRIER, ~bus.case_settings[4], 1'b1);
+    reg_read(ADDR_CARRIER, bus.case_settings[4]);
+    disable_detector();
+    write_carrier(~bus.case_settings[4] & 32'hFF);
     enable_detector();
 
     feed_filler_spacing = 1;
+    tag_override = ~bus.case_settings[4] & 32'hFF;
     run_case("ring, busy occasion", 0, 1'b1, latency_fast);
+    tag_override = -1;
     reg_value(ADDR_OCCASION_CYCLES, cycles_fast);
     if (latency_fast != latency_slow)
       bus.fail($sformatf("report latency %0d with samples during the occasion, %0d without", latency_fast, latency_slow));
@@ -1199,12 +1229,14 @@ class rim_tb_bench;
         reg_write(ADDR_SCALE, bus.case_settings[1] ^ 1, 1'b1);
         reg_write(ADDR_OCCASIONS, bus.case_settings[2] + 1, 1'b1);
         reg_write(ADDR_THRESHOLD, bus.case_settings[3] ^ 1, 1'b1);
+        reg_write(ADDR_CARRIER, bus.case_settings[4] ^ 32'h81, 1'b1);
         reg_write(ADDR_CONTROL, CONTROL_ENABLE | CONTROL_PROBE, 1'b1);
         reg_read(ADDR_CONTROL, CONTROL_ENABLE);
         reg_read(ADDR_CANDIDATES, bus.case_settings[0]);
         reg_read(ADDR_SCALE, bus.case_settings[1]);
         reg_read(ADDR_OCCASIONS, bus.case_settings[2]);
         reg_read(ADDR_THRESHOLD, bus.case_settings[3]);
+        reg_read(ADDR_CARRIER, bus.case_settings[4]);
 
         wait_occasions_done(1);
         reg_write(ADDR_CONTROL, 32'h0);
@@ -1212,9 +1244,11 @@ class rim_tb_bench;
         reg_write(ADDR_CONTROL, CONTROL_ENABLE, 1'b1);
         reg_write(ADDR_CONTROL, CONTROL_PROBE, 1'b1);
         reg_write(ADDR_SCALE, bus.case_settings[1] ^ 1, 1'b1);
+        reg_write(ADDR_CARRIER, bus.case_settings[4] ^ 32'h18, 1'b1);
         reg_write(replica_lo(5), ~bus.case_replicas[5][31:0], 1'b1);
         reg_write(replica_hi(5), ~bus.case_replicas[5][63:32], 1'b1);
         reg_read(ADDR_CONTROL, 32'h0);
+        reg_read(ADDR_CARRIER, bus.case_settings[4]);
       end
     join
 
@@ -1253,6 +1287,11 @@ class rim_tb_bench;
     wait_status(STATUS_OVERFLOW, STATUS_OVERFLOW, 2 * STATUS_AGE_PCLK, "overflow flag");
     report_sequence = (report_sequence + 1) % 256;
 
+    // a new TAG committed while the first report waits must not reach it
+    disable_detector();
+    write_carrier(8'h3C);
+    enable_detector();
+
     for (int i = 0; i < expected_length; i++)
       expected_beats[i] = first_report[i];
     bus.m_ready_mode = 1;
@@ -1260,7 +1299,9 @@ class rim_tb_bench;
     expect_silence(2000, "after the stalled report");
 
     report_sequence = 2;
+    tag_override = 8'h3C;
     run_case("report after an overflow", 0, 1'b0, latency);
+    tag_override = -1;
     reg_read(ADDR_STATUS, STATUS_OVERFLOW, STATUS_OVERFLOW);
     reg_write(ADDR_CLEAR, CLEAR_OVERFLOW);
     wait_pclk(STATUS_AGE_PCLK + 1);
@@ -1296,7 +1337,7 @@ class rim_tb_bench;
   // Register map, reset values and refused accesses
   task automatic test_registers();
     longint accepted;
-    logic [11:0] unmapped [5] = '{12'h028, 12'h02C, 12'h100, 12'h400, 12'h7FC};
+    logic [11:0] unmapped [5] = '{12'h02C, 12'h030, 12'h100, 12'h400, 12'h7FC};
     for (int i = 0; i < 4; i++)
       reg_read(ADDR_ID + 12'(i), ID_VALUE);
     reg_read(ADDR_CAPABILITY, {8'h0, 8'(CANDIDATES), 8'(PARTITIONS), 8'(LANES)});
@@ -1307,6 +1348,7 @@ class rim_tb_bench;
     reg_read(ADDR_OCCASIONS, 32'd1);
     reg_read(ADDR_THRESHOLD, 32'h80);
     reg_read(ADDR_OCCASION_CYCLES, 32'h0);
+    reg_read(ADDR_CARRIER, 32'h0);
 
     // refused for the address
     reg_write(ADDR_ID, 32'h0, 1'b1);
@@ -1338,6 +1380,9 @@ class rim_tb_bench;
     reg_read(ADDR_OCCASIONS, 32'hFF);
     reg_write(ADDR_THRESHOLD, 32'hFFFF_FFFF);
     reg_read(ADDR_THRESHOLD, 32'hFFFF);
+    reg_write(ADDR_CARRIER, 32'hFFFF_FFFF);
+    reg_read(ADDR_CARRIER, 32'hFF);
+    write_carrier(8'h5A);
     reg_write(ADDR_CONTROL, 32'hFFFF_FFFC);
     reg_read(ADDR_CONTROL, 32'h0);
     reg_write(ADDR_CONTROL, CONTROL_ENABLE | CONTROL_PROBE, 1'b1);
@@ -1354,6 +1399,7 @@ class rim_tb_bench;
     reg_write(ADDR_SCALE, 1, 1'b1);
     reg_write(ADDR_OCCASIONS, 2, 1'b1);
     reg_write(ADDR_THRESHOLD, 1, 1'b1);
+    reg_write(ADDR_CARRIER, 8'hA5, 1'b1);
     reg_write(replica_lo(3), 32'h0, 1'b1);
     reg_write(replica_hi(3), 32'h0, 1'b1);
     reg_write(ADDR_CONTROL, CONTROL_ENABLE | CONTROL_PROBE, 1'b1);
@@ -1365,6 +1411,7 @@ class rim_tb_bench;
     reg_read(ADDR_SCALE, 0);
     reg_read(ADDR_OCCASIONS, 1);
     reg_read(ADDR_THRESHOLD, 32'h80);
+    reg_read(ADDR_CARRIER, 8'h5A);
 
     // IGNORED saturates at 255 and clears
     for (int i = 0; i < 260; i++)
@@ -1388,6 +1435,7 @@ class rim_tb_bench;
     reg_write(ADDR_SCALE, 5);
     reg_write(ADDR_OCCASIONS, 4);
     reg_write(ADDR_THRESHOLD, 32'h100);
+    reg_write(ADDR_CARRIER, 8'hA5);
     reg_read(ADDR_CONTROL, 32'h0);
     bus.rst_core_n = 1'b1;
     report_sequence = 0;
@@ -1399,6 +1447,7 @@ class rim_tb_bench;
     reg_read(ADDR_SCALE, 5);
     reg_read(ADDR_OCCASIONS, 4);
     reg_read(ADDR_THRESHOLD, 32'h100);
+    reg_read(ADDR_CARRIER, 8'hA5);
     reg_read(ADDR_STATUS, 32'h0);
     enable_detector();
     disable_detector();
@@ -1423,6 +1472,7 @@ class rim_tb_bench;
     reg_read(ADDR_SCALE, 32'd0);
     reg_read(ADDR_OCCASIONS, 32'd1);
     reg_read(ADDR_THRESHOLD, 32'h80);
+    reg_read(ADDR_CARRIER, 32'h0);
   endtask
 
   // STATUS read back to back from the given pclk cycle after a core reset of minimum length. The read that first
@@ -1483,6 +1533,7 @@ class rim_tb_bench;
     reg_read(ADDR_SCALE, bus.case_settings[1]);
     reg_read(ADDR_OCCASIONS, bus.case_settings[2]);
     reg_read(ADDR_THRESHOLD, bus.case_settings[3]);
+    reg_read(ADDR_CARRIER, bus.case_settings[4]);
     wait_core_confirmed("after the core reset");
     check_reset_status();
 
@@ -1534,9 +1585,16 @@ class rim_tb_bench;
     check_register_defaults();
     wait_core_confirmed("after the second register reset");
     check_reset_status();
-    write_case_settings();
+
+    // CARRIER is left at its reset value, so this report carries TAG 0
+    write_settings(bus.case_settings[0], bus.case_settings[1], bus.case_settings[2], bus.case_settings[3]);
     enable_detector();
+    tag_override = 0;
     run_case("after the register reset", 0, 1'b0, latency);
+    tag_override = -1;
+    disable_detector();
+    write_carrier(bus.case_settings[4]);
+    enable_detector();
 
     // both together, with a report waiting and the next occasion running
     wait_idle("before both resets");
@@ -1807,7 +1865,7 @@ module rim_tb;
   // $readmemh into an array that a virtual interface reaches fails to build in Verilator.
   logic [99:0] stream_file [0:8191];
   logic [63:0] replicas_file [0:255];
-  logic [31:0] settings_file [0:3];
+  logic [31:0] settings_file [0:4];
   logic [63:0] report_file [0:1023];
   logic [31:0] meta_file [0:63];
 
@@ -1819,7 +1877,7 @@ module rim_tb;
       report_file[i] = 64'hFF00_0000_0000_0000;
     for (int i = 0; i < 256; i++)
       replicas_file[i] = 'x;
-    for (int i = 0; i < 4; i++)
+    for (int i = 0; i < 5; i++)
       settings_file[i] = 'x;
     for (int i = 0; i < 64; i++)
       meta_file[i] = 'x;
diff --git a/tests/cases/backtoback/README.txt b/tests/cases/backtoback/README.txt
index 6441baf..34cc41e 100644
--- a/tests/cases/backtoback/README.txt
+++ b/tests/cases/backtoback/README.txt
@@ -1,3 +1,3 @@
 Generated by model/rim_model.py, do not edit. Rebuild with tests/cases/regenerate.sh.
 
-python3 model/rim_model.py gen --out tests/cases/backtoback --seed 10 --candidates 1 --scale 8 --occasions 4 --threshold 128 --lead 10 --signal 0:300:3 --noise 32
+python3 model/rim_model.py gen --out tests/cases/backtoback --seed 10 --candidates 1 --scale 8 --occasions 4 --threshold 128 --lead 10 --signal 0:300:3 --noise 32 --tag 0x69
diff --git a/tests/cases/backtoback/report.hex b/tests/cases/backtoback/report.hex
index 6d9dd98..84df425 100644
--- a/tests/cases/backtoback/report.hex
+++ b/tests/cases/backtoback/report.hex
@@ -1,3 +1,3 @@
-0101010400000107
+0101010400690107
 8000012c04734e78
 0000000043d9cfd5
diff --git a/tests/cases/backtoback/settings.hex b/tests/cases/backtoback/settings.hex
index 50ab6fc..6dd3861 100644
--- a/tests/cases/backtoback/settings.hex
+++ b/tests/cases/backtoback/settings.hex
@@ -2,3 +2,4 @@
 00000008
 00000004
 00000080
+00000069
diff --git a/tests/cases/basic/README.txt b/tests/cases/basic/README.txt
index bcf751a..da50988 100644
--- a/tests/cases/basic/README.txt
+++ b/tests/cases/basic/README.txt
@@ -1,3 +1,3 @@
 Generated by model/rim_model.py, do not edit. Rebuild with tests/cases/regenerate.sh.
 
-python3 model/rim_model.py gen --out tests/cases/basic --seed 1 --candidates 2 --scale 8 --occasions 1 --threshold 128 --lead 100 --signal 0:137:6
+python3 model/rim_model.py gen --out tests/cases/basic --seed 1 --candidates 2 --scale 8 --occasions 1 --threshold 128 --lead 100 --signal 0:137:6 --tag 0xa5
diff --git a/tests/cases/basic/report.hex b/tests/cases/basic/report.hex
index 9fa6655..cbbed5c 100644
--- a/tests/cases/basic/report.hex
+++ b/tests/cases/basic/report.hex
@@ -1,4 +1,4 @@
-0101020100000064
+0101020100a50064
 800000890425e616
 000000000bb59b74
 0100004f00164bb2
diff --git a/tests/cases/basic/settings.hex b/tests/cases/basic/settings.hex
index 8cee72e..0e78c4e 100644
--- a/tests/cases/basic/settings.hex
+++ b/tests/cases/basic/settings.hex
@@ -2,3 +2,4 @@
 00000008
 00000001
 00000080
+000000a5
diff --git a/tests/cases/fourlane/README.txt b/tests/cases/fourlane/README.txt
index 85dfc4f..5ae7d0b 100644
--- a/tests/cases/fourlane/README.txt
+++ b/tests/cases/fourlane/README.txt
@@ -1,3 +1,3 @@
 Generated by model/rim_model.py, do not edit. Rebuild with tests/cases/regenerate.sh.
 
-python3 model/rim_model.py gen --out tests/cases/fourlane --seed 5 --candidates 2 --scale 3 --occasions 2 --threshold 128 --lead 100 --gap 200 --signal 0:65:8 --signal 0:190:8 --signal 1:257:7 --signal 1:318:7
+python3 model/rim_model.py gen --out tests/cases/fourlane --seed 5 --candidates 2 --scale 3 --occasions 2 --threshold 128 --lead 100 --gap 200 --signal 0:65:8 --signal 0:190:8 --signal 1:257:7 --signal 1:318:7 --tag 0x01
diff --git a/tests/cases/fourlane/report.hex b/tests/cases/fourlane/report.hex
index 9d09409..2b1ebf2 100644
--- a/tests/cases/fourlane/report.hex
+++ b/tests/cases/fourlane/report.hex
@@ -1,4 +1,4 @@
-010302020000042b
+010302020001042b
 80000041ffffffff
 00000008e79c2269
 81000101ffffffff
diff --git a/tests/cases/fourlane/settings.hex b/tests/cases/fourlane/settings.hex
index b48487c..d40811d 100644
--- a/tests/cases/fourlane/settings.hex
+++ b/tests/cases/fourlane/settings.hex
@@ -2,3 +2,4 @@
 00000003
 00000002
 00000080
+00000001
diff --git a/tests/cases/multi/README.txt b/tests/cases/multi/README.txt
index 2992c7a..f7cf367 100644
--- a/tests/cases/multi/README.txt
+++ b/tests/cases/multi/README.txt
@@ -1,3 +1,3 @@
 Generated by model/rim_model.py, do not edit. Rebuild with tests/cases/regenerate.sh.
 
-python3 model/rim_model.py gen --out tests/cases/multi --seed 2 --candidates 3 --scale 10 --occasions 3 --threshold 128 --lead 37 --gap 211 --signal 1:402:2 --signal 2:63:1 --noise 32
+python3 model/rim_model.py gen --out tests/cases/multi --seed 2 --candidates 3 --scale 10 --occasions 3 --threshold 128 --lead 37 --gap 211 --signal 1:402:2 --signal 2:63:1 --noise 32 --tag 0x3c
diff --git a/tests/cases/multi/report.hex b/tests/cases/multi/report.hex
index df16399..6395f65 100644
--- a/tests/cases/multi/report.hex
+++ b/tests/cases/multi/report.hex
@@ -1,4 +1,4 @@
-01020303000007c9
+01020303003c07c9
 0000015a000bdc64
 000000000c1362bd
 81000192006603f7
diff --git a/tests/cases/multi/settings.hex b/tests/cases/multi/settings.hex
index 6b42e1c..1319f2b 100644
--- a/tests/cases/multi/settings.hex
+++ b/tests/cases/multi/settings.hex
@@ -2,3 +2,4 @@
 0000000a
 00000003
 00000080
+0000003c
diff --git a/tests/cases/regenerate.sh b/tests/cases/regenerate.sh
index d4aaf68..0ba7d4e 100755
--- a/tests/cases/regenerate.sh
+++ b/tests/cases/regenerate.sh
@@ -3,13 +3,13 @@
 set -e
 cd "$(dirname "$0")/../.."
 
-python3 model/rim_model.py gen --out tests/cases/basic --seed 1 --candidates 2 --scale 8 --occasions 1 --threshold 128 --lead 100 --signal 0:137:6
-python3 model/rim_model.py gen --out tests/cases/multi --seed 2 --candidates 3 --scale 10 --occasions 3 --threshold 128 --lead 37 --gap 211 --signal 1:402:2 --signal 2:63:1 --noise 32
-python3 model/rim_model.py gen --out tests/cases/workload --seed 3 --candidates 8 --scale 12 --occasions 2 --threshold 128 --lead 64 --gap 300 --signal 0:5:4 --signal 1:71:1 --signal 2:130:3 --signal 3:199:1 --signal 4:258:2 --signal 5:333:6 --signal 6:420:1 --signal 7:511:2 --noise 32
-python3 model/rim_model.py gen --out tests/cases/saturate --seed 4 --candidates 2 --scale 0 --occasions 1 --threshold 16 --lead 20 --saturate
-python3 model/rim_model.py gen --out tests/cases/fourlane --seed 5 --candidates 2 --scale 3 --occasions 2 --threshold 128 --lead 100 --gap 200 --signal 0:65:8 --signal 0:190:8 --signal 1:257:7 --signal 1:318:7
-python3 model/rim_model.py gen --out tests/cases/sixteenlane --seed 6 --candidates 2 --scale 6 --occasions 2 --threshold 96 --lead 1500 --gap 100 --signal 0:0:5 --signal 0:448:3 --signal 1:383:4
-python3 model/rim_model.py gen --out tests/cases/twoacc --seed 7 --candidates 2 --scale 6 --occasions 2 --threshold 128 --accumulations 2 --lead 50 --gap 100 --signal 0:200:3 --signal 1:31:2
-python3 model/rim_model.py gen --out tests/cases/single --seed 9 --candidates 1 --scale 8 --occasions 1 --threshold 128 --lead 20 --signal 0:417:5 --noise 32
-python3 model/rim_model.py gen --out tests/cases/backtoback --seed 10 --candidates 1 --scale 8 --occasions 4 --threshold 128 --lead 10 --signal 0:300:3 --noise 32
-python3 model/rim_model.py gen --out tests/cases/saturate_all --seed 11 --candidates 8 --scale 0 --occasions 2 --threshold 16 --lead 20 --saturate
+python3 model/rim_model.py gen --out tests/cases/basic --seed 1 --candidates 2 --scale 8 --occasions 1 --threshold 128 --lead 100 --signal 0:137:6 --tag 0xa5
+python3 model/rim_model.py gen --out tests/cases/multi --seed 2 --candidates 3 --scale 10 --occasions 3 --threshold 128 --lead 37 --gap 211 --signal 1:402:2 --signal 2:63:1 --noise 32 --tag 0x3c
+python3 model/rim_model.py gen --out tests/cases/workload --seed 3 --candidates 8 --scale 12 --occasions 2 --threshold 128 --lead 64 --gap 300 --signal 0:5:4 --signal 1:71:1 --signal 2:130:3 --signal 3:199:1 --signal 4:258:2 --signal 5:333:6 --signal 6:420:1 --signal 7:511:2 --noise 32 --tag 0x96
+python3 model/rim_model.py gen --out tests/cases/saturate --seed 4 --candidates 2 --scale 0 --occasions 1 --threshold 16 --lead 20 --saturate --tag 0xff
+python3 model/rim_model.py gen --out tests/cases/fourlane --seed 5 --candidates 2 --scale 3 --occasions 2 --threshold 128 --lead 100 --gap 200 --signal 0:65:8 --signal 0:190:8 --signal 1:257:7 --signal 1:318:7 --tag 0x01
+python3 model/rim_model.py gen --out tests/cases/sixteenlane --seed 6 --candidates 2 --scale 6 --occasions 2 --threshold 96 --lead 1500 --gap 100 --signal 0:0:5 --signal 0:448:3 --signal 1:383:4 --tag 0x80
+python3 model/rim_model.py gen --out tests/cases/twoacc --seed 7 --candidates 2 --scale 6 --occasions 2 --threshold 128 --accumulations 2 --lead 50 --gap 100 --signal 0:200:3 --signal 1:31:2 --tag 0x5a
+python3 model/rim_model.py gen --out tests/cases/single --seed 9 --candidates 1 --scale 8 --occasions 1 --threshold 128 --lead 20 --signal 0:417:5 --noise 32 --tag 0xc3
+python3 model/rim_model.py gen --out tests/cases/backtoback --seed 10 --candidates 1 --scale 8 --occasions 4 --threshold 128 --lead 10 --signal 0:300:3 --noise 32 --tag 0x69
+python3 model/rim_model.py gen --out tests/cases/saturate_all --seed 11 --candidates 8 --scale 0 --occasions 2 --threshold 16 --lead 20 --saturate --tag 0x7e
diff --git a/tests/cases/saturate/README.txt b/tests/cases/saturate/README.txt
index d31ea91..19649bd 100644
--- a/tests/cases/saturate/README.txt
+++ b/tests/cases/saturate/README.txt
@@ -1,3 +1,3 @@
 Generated by model/rim_model.py, do not edit. Rebuild with tests/cases/regenerate.sh.
 
-python3 model/rim_model.py gen --out tests/cases/saturate --seed 4 --candidates 2 --scale 0 --occasions 1 --threshold 16 --lead 20 --saturate
+python3 model/rim_model.py gen --out tests/cases/saturate --seed 4 --candidates 2 --scale 0 --occasions 1 --threshold 16 --lead 20 --saturate --tag 0xff
diff --git a/tests/cases/saturate/report.hex b/tests/cases/saturate/report.hex
index 3923324..06b1e1e 100644
--- a/tests/cases/saturate/report.hex
+++ b/tests/cases/saturate/report.hex
@@ -1,4 +1,4 @@
-0100020100000014
+0100020100ff0014
 00000000ffffffff
 000001fffffffe00
 01000000ffffffff
diff --git a/tests/cases/saturate/settings.hex b/tests/cases/saturate/settings.hex
index e1ef619..ba2a9c7 100644
--- a/tests/cases/saturate/settings.hex
+++ b/tests/cases/saturate/settings.hex
@@ -2,3 +2,4 @@
 00000000
 00000001
 00000010
+000000ff
diff --git a/tests/cases/saturate_all/README.txt b/tests/cases/saturate_all/README.txt
index 3e7a8c0..385346f 100644
--- a/tests/cases/saturate_all/README.txt
+++ b/tests/cases/saturate_all/README.txt
@@ -1,3 +1,3 @@
 Generated by model/rim_model.py, do not edit. Rebuild with tests/cases/regenerate.sh.
 
-python3 model/rim_model.py gen --out tests/cases/saturate_all --seed 11 --candidates 8 --scale 0 --occasions 2 --threshold 16 --lead 20 --saturate
+python3 model/rim_model.py gen --out tests/cases/saturate_all --seed 11 --candidates 8 --scale 0 --occasions 2 --threshold 16 --lead 20 --saturate --tag 0x7e
diff --git a/tests/cases/saturate_all/report.hex b/tests/cases/saturate_all/report.hex
index 22a6cc1..089aea8 100644
--- a/tests/cases/saturate_all/report.hex
+++ b/tests/cases/saturate_all/report.hex
@@ -1,4 +1,4 @@
-0100080200000313
+01000802007e0313
 00000000ffffffff
 000001fffffffe00
 01000000ffffffff
diff --git a/tests/cases/saturate_all/settings.hex b/tests/cases/saturate_all/settings.hex
index 7229c2f..7983534 100644
--- a/tests/cases/saturate_all/settings.hex
+++ b/tests/cases/saturate_all/settings.hex
@@ -2,3 +2,4 @@
 00000000
 00000002
 00000010
+0000007e
diff --git a/tests/cases/single/README.txt b/tests/cases/single/README.txt
index 71c8048..c4cdde8 100644
--- a/tests/cases/single/README.txt
+++ b/tests/cases/single/README.txt
@@ -1,3 +1,3 @@
 Generated by model/rim_model.py, do not edit. Rebuild with tests/cases/regenerate.sh.
 
-python3 model/rim_model.py gen --out tests/cases/single --seed 9 --candidates 1 --scale 8 --occasions 1 --threshold 128 --lead 20 --signal 0:417:5 --noise 32
+python3 model/rim_model.py gen --out tests/cases/single --seed 9 --candidates 1 --scale 8 --occasions 1 --threshold 128 --lead 20 --signal 0:417:5 --noise 32 --tag 0xc3
diff --git a/tests/cases/single/report.hex b/tests/cases/single/report.hex
index d31cbdf..50aca53 100644
--- a/tests/cases/single/report.hex
+++ b/tests/cases/single/report.hex
@@ -1,3 +1,3 @@
-0101010100000014
+0101010100c30014
 800001a102da6715
 000000001314d9da
diff --git a/tests/cases/single/settings.hex b/tests/cases/single/settings.hex
index 7bf5c5c..1d26033 100644
--- a/tests/cases/single/settings.hex
+++ b/tests/cases/single/settings.hex
@@ -2,3 +2,4 @@
 00000008
 00000001
 00000080
+000000c3
diff --git a/tests/cases/sixteenlane/README.txt b/tests/cases/sixteenlane/README.txt
index 5acd13e..4be85dd 100644
--- a/tests/cases/sixteenlane/README.txt
+++ b/tests/cases/sixteenlane/README.txt
@@ -1,3 +1,3 @@
 Generated by model/rim_model.py, do not edit. Rebuild with tests/cases/regenerate.sh.
 
-python3 model/rim_model.py gen --out tests/cases/sixteenlane --seed 6 --candidates 2 --scale 6 --occasions 2 --threshold 96 --lead 1500 --gap 100 --signal 0:0:5 --signal 0:448:3 --signal 1:383:4
+python3 model/rim_model.py gen --out tests/cases/sixteenlane --seed 6 --candidates 2 --scale 6 --occasions 2 --threshold 96 --lead 1500 --gap 100 --signal 0:0:5 --signal 0:448:3 --signal 1:383:4 --tag 0x80
diff --git a/tests/cases/sixteenlane/report.hex b/tests/cases/sixteenlane/report.hex
index 0a449a5..205fb2d 100644
--- a/tests/cases/sixteenlane/report.hex
+++ b/tests/cases/sixteenlane/report.hex
@@ -1,4 +1,4 @@
-010302020000013f
+010302020080013f
 8000000016288fce
 000000005900f13e
 8100017f0d2aca57
diff --git a/tests/cases/sixteenlane/settings.hex b/tests/cases/sixteenlane/settings.hex
index a0f5d4e..2c88900 100644
--- a/tests/cases/sixteenlane/settings.hex
+++ b/tests/cases/sixteenlane/settings.hex
@@ -2,3 +2,4 @@
 00000006
 00000002
 00000060
+00000080
diff --git a/tests/cases/twoacc/README.txt b/tests/cases/twoacc/README.txt
index e6d5605..8ea6749 100644
--- a/tests/cases/twoacc/README.txt
+++ b/tests/cases/twoacc/README.txt
@@ -1,3 +1,3 @@
 Generated by model/rim_model.py, do not edit. Rebuild with tests/cases/regenerate.sh.
 
-python3 model/rim_model.py gen --out tests/cases/twoacc --seed 7 --candidates 2 --scale 6 --occasions 2 --threshold 128 --accumulations 2 --lead 50 --gap 100 --signal 0:200:3 --signal 1:31:2
+python3 model/rim_model.py gen --out tests/cases/twoacc --seed 7 --candidates 2 --scale 6 --occasions 2 --threshold 128 --accumulations 2 --lead 50 --gap 100 --signal 0:200:3 --signal 1:31:2 --tag 0x5a
diff --git a/tests/cases/twoacc/report.hex b/tests/cases/twoacc/report.hex
index e8c867c..0868785 100644
--- a/tests/cases/twoacc/report.hex
+++ b/tests/cases/twoacc/report.hex
@@ -1,9 +1,9 @@
-0103020200000395
+01030202005a0395
 800000c8074308fe
 000000002c17cde7
 8100001f03fcc553
 000000002d065c63
-010302020100025b
+01030202015a025b
 800000c8072514cf
 000000002b3d9e5d
 8100001f03c5e46c
diff --git a/tests/cases/twoacc/settings.hex b/tests/cases/twoacc/settings.hex
index f273b2d..643d12c 100644
--- a/tests/cases/twoacc/settings.hex
+++ b/tests/cases/twoacc/settings.hex
@@ -2,3 +2,4 @@
 00000006
 00000002
 00000080
+0000005a
diff --git a/tests/cases/workload/README.txt b/tests/cases/workload/README.txt
index a129018..c234141 100644
--- a/tests/cases/workload/README.txt
+++ b/tests/cases/workload/README.txt
@@ -1,3 +1,3 @@
 Generated by model/rim_model.py, do not edit. Rebuild with tests/cases/regenerate.sh.
 
-python3 model/rim_model.py gen --out tests/cases/workload --seed 3 --candidates 8 --scale 12 --occasions 2 --threshold 128 --lead 64 --gap 300 --signal 0:5:4 --signal 1:71:1 --signal 2:130:3 --signal 3:199:1 --signal 4:258:2 --signal 5:333:6 --signal 6:420:1 --signal 7:511:2 --noise 32
+python3 model/rim_model.py gen --out tests/cases/workload --seed 3 --candidates 8 --scale 12 --occasions 2 --threshold 128 --lead 64 --gap 300 --signal 0:5:4 --signal 1:71:1 --signal 2:130:3 --signal 3:199:1 --signal 4:258:2 --signal 5:333:6 --signal 6:420:1 --signal 7:511:2 --noise 32 --tag 0x96
diff --git a/tests/cases/workload/report.hex b/tests/cases/workload/report.hex
index 6b378bf..7396ae9 100644
--- a/tests/cases/workload/report.hex
+++ b/tests/cases/workload/report.hex
@@ -1,4 +1,4 @@
-01b508020000046b
+01b508020096046b
 80000005004667e6
 000000000312d2f2
 0100004700057178
diff --git a/tests/cases/workload/settings.hex b/tests/cases/workload/settings.hex
index 7a7b1d7..61c3ac7 100644
--- a/tests/cases/workload/settings.hex
+++ b/tests/cases/workload/settings.hex
@@ -2,3 +2,4 @@
 0000000c
 00000002
 00000080
+00000096
