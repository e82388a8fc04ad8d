--- a/tb/dbs_tb.sv
+++ b/tb/dbs_tb.sv
@@ -5,11 +5,13 @@
   import dbs_pkg::*;
 
   // Case storage
-  localparam int INPUT_DEPTH = 32768;
-  localparam int EXPECT_DEPTH = 8192;
+  localparam int INPUT_DEPTH = 131072;
+  localparam int EXPECT_DEPTH = 32768;
   localparam int CONFIG_DEPTH = 128;
   localparam int COUNT_DEPTH = 8;
   localparam int START_DEPTH = 64;
+  localparam int OFFSET_DEPTH = 64;
+  localparam int RACE_DEPTH = 12;
   localparam int TILE_BEATS = 512;
   localparam int SUBPATCH_BEATS = 2048;
 
@@ -24,9 +26,16 @@
   localparam int COUNT_DISTANCES = 7;
 
   // Register offsets and values
-  localparam logic [31:0] ID_VALUE = 32'h0DB5_0100;
+  localparam logic [31:0] ID_VALUE = 32'h0DB5_0101;
   localparam logic [7:0] UNMAPPED = 8'h50;
 
+  // Cases of the patched copy
+  localparam string CASES = "build/eco/src/tests/cases/";
+
+  // Outcomes of a write against a read start
+  localparam int OUTCOME_OLD = 1;
+  localparam int OUTCOME_NEW = 2;
+
   // Clocks and resets
   logic core_clk = 1'b0;
   logic ctrl_clk = 1'b0;
@@ -139,6 +148,9 @@
   logic [64:0] expect_words [EXPECT_DEPTH];
   logic [63:0] config_words [CONFIG_DEPTH];
   logic [31:0] counts [COUNT_DEPTH];
+  logic [64:0] alternate_words [EXPECT_DEPTH];
+  logic [31:0] offset_words [OFFSET_DEPTH];
+  logic [31:0] race_words [RACE_DEPTH];
 
   // Run state
   string test_name = "";
@@ -236,6 +248,13 @@
   int config_next = 0;
   int config_count = 0;
 
+  // Hold run state
+  int race_count = 0;
+  bit racing_tiles [OFFSET_DEPTH];
+  int tile_outcomes [OFFSET_DEPTH];
+  bit tile_old_match = 1'b0;
+  bit tile_new_match = 1'b0;
+
   // Finish with a reason
   task automatic fail(input string reason);
     if (!failed) begin
@@ -381,6 +400,9 @@
     end
     tile = sink_index / TILE_BEATS;
     beat = sink_index % TILE_BEATS;
+    if (tile < OFFSET_DEPTH && racing_tiles[tile]) begin
+      expected = racing_beat(got, tile, beat);
+    end
     if (got !== expected && keep_going) begin
       mismatches++;
       if (mismatches <= 20) begin
@@ -404,6 +426,22 @@
     end
   endtask
 
+  // Follow a tile whose subpatch met a write as either outcome
+  // The tile must match one outcome in every beat. Its expected beat is
+  // that outcome's, or the old one's once neither matches.
+  function automatic logic [64:0] racing_beat(input logic [64:0] got, input int tile, input int beat);
+    if (beat == 0) begin
+      tile_old_match = 1'b1;
+      tile_new_match = 1'b1;
+    end
+    tile_old_match &= (got === expect_words[sink_index]);
+    tile_new_match &= (got === alternate_words[sink_index]);
+    if (beat == TILE_BEATS - 1) begin
+      tile_outcomes[tile] = tile_new_match ? OUTCOME_NEW : OUTCOME_OLD;
+    end
+    return tile_new_match ? alternate_words[sink_index] : expect_words[sink_index];
+  endfunction
+
   task automatic sink_update();
     bit hold_check;
 
@@ -719,7 +757,7 @@
   task automatic load_case(input string name);
     string folder;
     case_name = name;
-    folder = {"tests/cases/", name, "/"};
+    folder = {CASES, name, "/"};
     foreach (counts[i]) begin
       counts[i] = '0;
     end
@@ -1129,6 +1167,7 @@
     string channels [3] = '{"write address", "write data", "read address"};
     wait_beats(beat);
     axil_read(REG_SUBPATCH_COUNT, count_before);
+    axil_expect(REG_CTRL, 32'h6, 32'h6, "CTRL.LOCK_EN and LOCK_HOLD before the control reset");
 
     // Leave a read open with rready low
     axil_start_read(REG_ID, 0);
@@ -1252,8 +1291,8 @@
 
   task automatic test_ctrl_reset();
     logic fill_tile;
-    watchdog_limit = 20000;
-    load_case("tiles");
+    watchdog_limit = 24000;
+    load_case("tiles_hold");
     start_up();
     axil_write(REG_IRQ_ENABLE, 32'h7);
     start_stream();
@@ -1786,7 +1825,7 @@
     logic [7:0] offsets [20] = '{8'h00, 8'h04, 8'h08, 8'h0C, 8'h10, 8'h14, 8'h18, 8'h1C, 8'h20, 8'h24,
                                  8'h28, 8'h2C, 8'h30, 8'h34, 8'h38, 8'h3C, 8'h40, 8'h44, 8'h48, 8'h4C};
     logic [31:0] resets [20] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 0, 0, 0, 0, ID_VALUE};
-    logic [31:0] widths [20] = '{32'h3, 32'h0, 32'h0, 32'h7, 32'h7F, 32'hFFFF, 32'hFFFF, 32'h7, 32'hFFFF,
+    logic [31:0] widths [20] = '{32'h7, 32'h0, 32'h0, 32'h7, 32'h7F, 32'hFFFF, 32'hFFFF, 32'h7, 32'hFFFF,
                                  32'hFFF, 32'hFFFF, 32'hFFFF, 32'h3FFFF, 32'h3FFFF, 32'hFF, 32'h0, 32'h0,
                                  32'h0, 32'h0, 32'h0};
     watchdog_limit = 90000;
@@ -1831,7 +1870,7 @@
       end
     end
     axil_write(REG_CTRL, 32'hFFFF_FFFF);
-    axil_expect(REG_CTRL, 32'h3, 32'hFFFF_FFFF, "CTRL after writing ones");
+    axil_expect(REG_CTRL, 32'h7, 32'hFFFF_FFFF, "CTRL after writing ones");
     axil_write(REG_CTRL, 32'h0);
     axil_write(UNMAPPED, 32'hFFFF_FFFF);
     axil_expect(UNMAPPED, 32'h0, 32'hFFFF_FFFF, "unmapped offset after a write");
@@ -2098,6 +2137,237 @@
     final_checks(fill_tile);
   endtask
 
+  // Load the offsets, racing writes and other outcome of a hold case
+  task automatic load_hold_data(input string name, input bit with_races);
+    string folder;
+    folder = {CASES, name, "/"};
+    foreach (offset_words[i]) begin
+      offset_words[i] = '0;
+      racing_tiles[i] = 1'b0;
+      tile_outcomes[i] = 0;
+    end
+    foreach (race_words[i]) begin
+      race_words[i] = '0;
+    end
+    $readmemh({folder, "offsets.hex"}, offset_words);
+    race_count = 0;
+    if (with_races) begin
+      $readmemh({folder, "races.hex"}, race_words);
+      $readmemh({folder, "alternate.hex"}, alternate_words);
+      while (race_count < RACE_DEPTH && race_words[race_count] != '0) begin
+        racing_tiles[race_words[race_count][31:16]] = 1'b1;
+        race_count++;
+      end
+    end
+    if (counts[COUNT_SUBPATCHES] > OFFSET_DEPTH) begin
+      fail($sformatf("case %s has more subpatches than the offsets the bench keeps", name));
+    end
+    $display("bench: case %s, %0d writes against a read start", name, race_count);
+  endtask
+
+  // Compare DOPPLER_EST with the offset of one subpatch
+  task automatic check_offset(input int subpatch, output int outcome);
+    logic [31:0] data;
+    logic [15:0] old_offset;
+    logic [15:0] new_offset;
+    old_offset = offset_words[subpatch][15:0];
+    new_offset = offset_words[subpatch][31:16];
+    axil_read(REG_DOPPLER_EST, data);
+    outcome = 0;
+    if (data === {16'h0, old_offset}) begin
+      outcome = OUTCOME_OLD;
+    end else if (data === {16'h0, new_offset}) begin
+      outcome = OUTCOME_NEW;
+    end else if (old_offset == new_offset) begin
+      fail($sformatf("DOPPLER_EST %h for subpatch %0d of %s, expected %h", data, subpatch, case_name, old_offset));
+    end else begin
+      fail($sformatf("DOPPLER_EST %h for subpatch %0d of %s, neither the old CTRL's %h nor the new one's %h",
+                     data, subpatch, case_name, old_offset, new_offset));
+    end
+  endtask
+
+  function automatic bit config_pending();
+    return config_next < config_count && int'(config_words[config_next][63:40]) <= source_accepted;
+  endfunction
+
+  // Write CTRL against the read start of a subpatch
+  // The subpatch before has left the pipeline, so the read starts a fixed
+  // time after the last beat. The beat goes at a different distance from the
+  // write at every point.
+  task automatic race_write(input int point, output longint distance);
+    int delays [RACE_DEPTH] = '{-5, -4, 0, 1, 0, 1, 1, 0, 6, 7, -3, 9};
+    int subpatch;
+    logic [31:0] data;
+    longint base;
+    longint beat_cycle;
+    longint started;
+    subpatch = race_words[point][31:16];
+
+    // Wait for the subpatch before and its tile
+    started = cycle;
+    do begin
+      axil_read(REG_SUBPATCH_COUNT, data);
+      if (cycle - started > 8000) begin
+        fail($sformatf("SUBPATCH_COUNT %0d while waiting for subpatch %0d", data, subpatch - 1));
+      end
+    end while (data < subpatch);
+    while (sink_index < subpatch * TILE_BEATS) begin
+      tick();
+    end
+    ticks(20);
+
+    // Present the last beat and start the write
+    wait_step();
+    base = cycle + 16;
+    beat_cycle = base + delays[point];
+    while (cycle < base + 24) begin
+      tick();
+      if (cycle == beat_cycle) begin
+        source_limit++;
+        source_present();
+      end
+      if (cycle == base) begin
+        axil_start_write(REG_CTRL, {24'h0, race_words[point][7:0]}, 4'hF, 0, 0);
+      end
+    end
+    axil_wait();
+    if (source_accepted != (subpatch + 1) * SUBPATCH_BEATS) begin
+      fail($sformatf("last beat of subpatch %0d not taken", subpatch));
+    end
+    distance = source_accept_cycle - b_first_cycle;
+  endtask
+
+  // Feed the loaded case and check DOPPLER_EST of each subpatch
+  // The offset of subpatch k - 1 is read once 1,536 beats of subpatch k are
+  // in, long after its loop update and before subpatch k can be read.
+  task automatic run_hold_case(output int outcomes [OFFSET_DEPTH], output longint distances [RACE_DEPTH]);
+    int checked;
+    int subpatches;
+    int race_next;
+    int subpatch;
+    subpatches = counts[COUNT_SUBPATCHES];
+    checked = 0;
+    race_next = 0;
+    while (source_accepted < source_total || sink_index < sink_limit || config_next < config_count) begin
+      if (checked < subpatches - 1 && source_accepted >= (checked + 1) * SUBPATCH_BEATS + 1536) begin
+        check_offset(checked, outcomes[checked]);
+        checked++;
+        continue;
+      end
+
+      // Hold the last beat of the next racing subpatch
+      if (race_next < race_count) begin
+        subpatch = race_words[race_next][31:16];
+        source_limit = subpatch * SUBPATCH_BEATS + SUBPATCH_BEATS - 1;
+        if (source_accepted == source_limit && !s_axis_tvalid && !config_pending()) begin
+          race_write(race_next, distances[race_next]);
+          race_next++;
+          continue;
+        end
+      end else begin
+        source_limit = source_total;
+      end
+      service();
+    end
+    check_offset(subpatches - 1, outcomes[subpatches - 1]);
+    if (checked != subpatches - 1) begin
+      fail($sformatf("DOPPLER_EST checked for %0d of %0d subpatches", checked + 1, subpatches));
+    end
+    $display("bench: DOPPLER_EST matches the model in each of %0d subpatches", subpatches);
+  endtask
+
+  // Judge the writes against a read start
+  // A read starts no earlier than the last beat of its subpatch, so a write
+  // whose response comes at least four cycles before that beat must take
+  // effect. The outcomes must change once over the distances, and
+  // the tile and DOPPLER_EST of each subpatch must agree.
+  task automatic judge_races(input int outcomes [OFFSET_DEPTH], input longint distances [RACE_DEPTH]);
+    longint last_old;
+    longint first_new;
+    int subpatch;
+    string names [3] = '{"none", "old", "new"};
+    last_old = -1000;
+    first_new = 1000;
+    for (int point = 0; point < race_count; point++) begin
+      subpatch = race_words[point][31:16];
+      $display("bench: CTRL %h to %h at the read of subpatch %0d, last beat %0d cycles after the response: %s value",
+               race_words[point][15:8], race_words[point][7:0], subpatch, distances[point],
+               names[outcomes[subpatch]]);
+      if (tile_outcomes[subpatch] != outcomes[subpatch]) begin
+        fail($sformatf("tile of subpatch %0d shows the %s value, DOPPLER_EST the %s", subpatch,
+                       names[tile_outcomes[subpatch]], names[outcomes[subpatch]]));
+      end
+      if (distances[point] >= 4 && outcomes[subpatch] != OUTCOME_NEW) begin
+        fail($sformatf("CTRL write answered %0d cycles before the last beat of subpatch %0d did not take effect",
+                       distances[point], subpatch));
+      end
+      if (outcomes[subpatch] == OUTCOME_OLD && distances[point] > last_old) begin
+        last_old = distances[point];
+      end
+      if (outcomes[subpatch] == OUTCOME_NEW && distances[point] < first_new) begin
+        first_new = distances[point];
+      end
+    end
+    if (last_old == -1000 || first_new == 1000) begin
+      fail("writes against a read start saw only one outcome");
+    end
+    if (last_old >= first_new) begin
+      fail($sformatf("writes against a read start: old value at %0d cycles, new value already at %0d", last_old,
+                     first_new));
+    end
+    $display("bench: %0d writes against a read start, old value up to %0d cycles, new value from %0d", race_count,
+             last_old, first_new);
+  endtask
+
+  // Clutter-lock hold
+  task automatic test_lock_hold();
+    logic fill_tile;
+    logic [63:0] entry;
+    int outcomes [OFFSET_DEPTH];
+    longint distances [RACE_DEPTH];
+    watchdog_limit = 150000;
+
+    // Hold in mid-run, release, hold with LOCK_EN clear, writes against a read start
+    load_case("lock_hold");
+    load_hold_data("lock_hold", 1'b1);
+    start_up();
+    start_stream();
+    wait_beats(700);
+    read_fill_tile(fill_tile);
+    run_hold_case(outcomes, distances);
+    judge_races(outcomes, distances);
+    final_checks(fill_tile);
+
+    // Set the hold for the first subpatch after a core reset
+    load_case("lock_hold_reset");
+    load_hold_data("lock_hold_reset", 1'b0);
+    while (config_next < config_count && config_words[config_next][63:40] == 0) begin
+      entry = config_words[config_next];
+      axil_write(entry[39:32], entry[31:0]);
+      config_next++;
+    end
+    axil_expect(REG_CTRL, 32'h7, 32'hFFFF_FFFF, "CTRL before the core reset");
+    core_rst_n = 1'b0;
+    core_low_ticks = 0;
+    ticks(8);
+    core_rst_n = 1'b1;
+    core_high_ticks = 0;
+    $display("bench: core reset with LOCK_HOLD set, released at core cycle %0d", cycle);
+    ticks(4);
+    axil_expect(REG_CTRL, 32'h7, 32'hFFFF_FFFF, "CTRL after the core reset");
+
+    // Run the case from its start
+    source_index = 0;
+    source_accepted = 0;
+    sink_index = 0;
+    sink_fire = 1'b0;
+    source_run = 1'b1;
+    wait_beats(700);
+    read_fill_tile(fill_tile);
+    run_hold_case(outcomes, distances);
+    final_checks(fill_tile);
+  endtask
+
   // Run selection
   initial begin
     int seed;
@@ -2136,6 +2406,8 @@
       test_registers();
     end else if (test_name == "corners") begin
       test_corners();
+    end else if (test_name == "lock_hold") begin
+      test_lock_hold();
     end else if (test_name == "plain") begin
       test_plain();
     end else begin
