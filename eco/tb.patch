diff -ru a/tb/ibr_model_pkg.sv b/tb/ibr_model_pkg.sv
--- a/tb/ibr_model_pkg.sv	2026-12-22 13:57:11.572522412 +0000
+++ b/tb/ibr_model_pkg.sv	2026-12-22 13:57:11.582662184 +0000
@@ -162,6 +162,14 @@
     return {filler[127:64], dw1, dw0};
   endfunction
 
+  function automatic logic [127:0] config_header_id(int mps, int rcb, bit fault_report,
+                                                    bit [15:0] completer_id, logic [127:0] filler);
+    logic [127:0] header;
+    header = config_header(mps, rcb, fault_report, filler);
+    header[63:48] = completer_id;
+    return header;
+  endfunction
+
   function automatic ibr_header_kind_e header_kind(logic [127:0] header);
     case (header[31:24])
       8'h00, 8'h20: return HEADER_READ;
@@ -191,9 +199,9 @@
     dw0 = header[31:0];
     dw1 = header[63:32];
     dw2 = header[95:64];
-    return $sformatf("fmt=%b type=%b tc=%0d attr=%b%b ep=%b len=%0d status=%b bc=%0d rid=%h tag=%h la=%h",
+    return $sformatf("fmt=%b type=%b tc=%0d attr=%b%b ep=%b len=%0d cid=%h status=%b bc=%0d rid=%h tag=%h la=%h",
                      dw0[31:29], dw0[28:24], dw0[22:20], dw0[18], dw0[13:12], dw0[14],
-                     dw0[9:0], dw1[15:13], dw1[11:0], dw2[31:16], dw2[15:8], dw2[6:0]);
+                     dw0[9:0], dw1[31:16], dw1[15:13], dw1[11:0], dw2[31:16], dw2[15:8], dw2[6:0]);
   endfunction
 
   // ========================================================================
@@ -373,6 +381,12 @@
     bit          fault_optional;
     int          fault_records;
 
+    // completer ID
+    int          config_index;
+    bit          config_in_flight;
+    int          old_ids;
+    int          new_ids;
+
     // Decode
     function new(logic [127:0] header, bit [1:0] mps, bit rcb, bit fault_report,
                  real now, longint cycle);
@@ -560,13 +574,18 @@
       end
     endfunction
 
-    // Match one completion against every outcome still allowed
+    // Match one completion against every outcome still allowed. The
+    // completer ID is left to ibr_completer_ids, because it depends on the
+    // configuration packets around the request.
     function void observe(ibr_completion completion, ibr_table translations, real now);
       ibr_address_list_t points = fault_points(translations, now);
       int                index  = seen_headers.size();
       bit                found  = 0;
       ibr_piece_t        chosen;
       bit                last_one = 0;
+      logic [95:0]       header = completion.header;
+
+      header[63:48] = 16'd0;
 
       for (int hypothesis = -1; hypothesis < int'(points.size()); hypothesis++) begin
         ibr_piece_list_t list;
@@ -577,7 +596,7 @@
         for (int earlier = 0; match && earlier < index; earlier++) begin
           if (piece_header(list[earlier]) !== seen_headers[earlier]) match = 0;
         end
-        if (match && piece_header(list[index]) === completion.header && !found) begin
+        if (match && piece_header(list[index]) === header && !found) begin
           found    = 1;
           chosen   = list[index];
           last_one = (list.size() == index + 1);
@@ -602,7 +621,7 @@
       end
 
       check_data(chosen, completion);
-      seen_headers.push_back(completion.header);
+      seen_headers.push_back(header);
       if (last_one) begin
         done        = 1;
         aborted     = chosen.completer_abort;
@@ -610,5 +629,95 @@
       end
     endfunction
   endclass
+
+  // ========================================================================
+  // Completer ID
+  // ========================================================================
+
+  // Index k holds the value of the k-th configuration packet since core
+  // reset, and index 0 the reset value. A packet is accepted when it leaves
+  // the head of the header queue, which the bench cannot see, so it is taken
+  // as accepted at any time after its transfer on pcie_hdr_. A read is
+  // accepted after every packet ahead of it, and each of its completions may
+  // also carry the value of any packet transferred before its sop beat.
+  // Since the sop rule reads one register, the values along the completion
+  // stream never go back to an earlier index.
+  class ibr_completer_ids;
+    bit [15:0] values[$];
+    real       written_time[$];
+    int        floor_index;
+
+    // statistics
+    int        exact;
+    int        old_values;
+    int        new_values;
+    int        nonzero;
+    int        nonzero_aborts;
+
+    function new();
+      reset();
+    endfunction
+
+    function void reset();
+      values.delete();
+      written_time.delete();
+      values.push_back(16'd0);
+      written_time.push_back(0.0);
+      floor_index = 0;
+    endfunction
+
+    function int newest();
+      return values.size() - 1;
+    endfunction
+
+    function void written(bit [15:0] completer_id, real now);
+      values.push_back(completer_id);
+      written_time.push_back(now);
+    endfunction
+
+    function string window(int low, int high);
+      string text = $sformatf("%h", values[low]);
+      for (int index = low + 1; index <= high; index++) text = {text, $sformatf(" or %h", values[index])};
+      return text;
+    endfunction
+
+    function void check(ibr_request request, logic [95:0] header, real sop_time);
+      logic [15:0] completer_id = header[63:48];
+      int          low  = request.config_index;
+      int          high = request.config_index;
+      int          match = -1;
+
+      while (high < newest() && written_time[high + 1] < sop_time) high++;
+      if (floor_index > low) low = floor_index;
+      if (high < low) high = low;
+      for (int index = low; index <= high && match < 0; index++) begin
+        if (completer_id === values[index]) match = index;
+      end
+      if (match < 0) begin
+        report_error($sformatf("request %0d (rid %h tag %h addr %h): completion %0d carries completer ID %h, expected %s",
+                               request.serial, request.requester_id, request.tag, request.dw_start,
+                               request.seen_headers.size(), completer_id, window(low, high)));
+        return;
+      end
+
+      floor_index = match;
+      if (completer_id != 0) nonzero++;
+      if (completer_id != 0 && header[31:29] == 3'b000) nonzero_aborts++;
+      if (low == high) begin
+        exact++;
+      end
+      else begin
+        request.config_in_flight = 1;
+        if (match == request.config_index) begin
+          request.old_ids++;
+          old_values++;
+        end
+        else begin
+          request.new_ids++;
+          new_values++;
+        end
+      end
+    endfunction
+  endclass
 
 endpackage
diff -ru a/tb/ibr_pcie_agent.sv b/tb/ibr_pcie_agent.sv
--- a/tb/ibr_pcie_agent.sv	2026-12-22 13:57:11.572588456 +0000
+++ b/tb/ibr_pcie_agent.sv	2026-12-22 13:57:11.583287716 +0000
@@ -51,6 +51,8 @@
   longint        beats             = 0;
   longint        data_bytes        = 0;
   longint        headers_sent      = 0;
+  longint        sops              = 0;
+  logic [15:0]   last_completer_id = '0;
 
   // measurement window over edges [window_start, window_end)
   longint        window_start       = -1;
@@ -147,6 +149,8 @@
           assembling = new();
           assembling.header   = pcie_cpl_hdr;
           assembling.sop_time = $realtime;
+          last_completer_id   = pcie_cpl_hdr[63:48];
+          sops++;
         end
         else if (assembling == null) begin
           report_error("completion beat without pcie_cpl_sop");
diff -ru a/tb/ibr_scoreboard_pkg.sv b/tb/ibr_scoreboard_pkg.sv
--- a/tb/ibr_scoreboard_pkg.sv	2026-12-22 13:57:11.572633961 +0000
+++ b/tb/ibr_scoreboard_pkg.sv	2026-12-22 13:57:11.583743150 +0000
@@ -79,6 +79,7 @@
     bit [1:0]   mps;
     bit         rcb;
     bit         fault_report;
+    ibr_completer_ids completer_ids = new();
 
     ibr_request pending[$];
     ibr_request live[$];
@@ -120,6 +121,7 @@
           mps          = data[33:32];
           rcb          = data[36];
           fault_report = data[40];
+          completer_ids.written(data[63:48], now);
           configs++;
           return null;
         end
@@ -130,6 +132,7 @@
             return null;
           end
           request.serial        = serial++;
+          request.config_index  = completer_ids.newest();
           request.ring_position = ring_lines;
           ring_lines += request.num_lines;
           reads_accepted++;
@@ -297,6 +300,7 @@
         return;
       end
       request = pending[0];
+      completer_ids.check(request, beats.header, beats.sop_time);
       request.observe(beats, translations, now);
       if (beats.header[14]) poisoned_completions++;
       if (request.done) begin
@@ -431,6 +435,7 @@
       mps          = 0;
       rcb          = 0;
       fault_report = 0;
+      completer_ids.reset();
       ring_lines   = 0;
       ring_checked = 0;
     endfunction
diff -ru a/tb/ibr_tb.sv b/tb/ibr_tb.sv
--- a/tb/ibr_tb.sv	2026-12-22 13:57:11.572707849 +0000
+++ b/tb/ibr_tb.sv	2026-12-22 13:57:11.821456141 +0000
@@ -180,6 +180,7 @@
   bit [7:0]  next_tag       = 0;
   bit        use_filler     = 0;
   bit        random_fields  = 0;
+  bit        random_ids     = 0;
   bit        keep_going     = 0;
   longint    core_cycle     = 0;
   longint    watchdog_limit = 200000;
@@ -221,6 +222,10 @@
     send(config_header(mps, rcb, fault_report, filler()));
   endfunction
 
+  function automatic void configure_id(int mps, int rcb, bit fault_report, bit [15:0] completer_id);
+    send(config_header_id(mps, rcb, fault_report, completer_id, filler()));
+  endfunction
+
   // Draws one at a time, so that a seed gives the same run in any simulator
   function automatic void random_configure(int report_percent);
     int mps;
@@ -229,7 +234,14 @@
     mps          = random.below(4);
     rcb          = random.below(2);
     fault_report = random.percent(report_percent);
-    configure(mps, rcb, fault_report);
+    if (random_ids) begin
+      bit [15:0] completer_id;
+      completer_id = random.percent(15) ? 16'd0 : 16'(random.next());
+      configure_id(mps, rcb, fault_report, completer_id);
+    end
+    else begin
+      configure(mps, rcb, fault_report);
+    end
   endfunction
 
   function automatic void read_enables(bit [15:0] requester_id, bit [63:0] address, int length_dw);
@@ -405,6 +417,10 @@
              u_iommu.inv_acks, u_iommu.fault_records, u_iommu.cut_messages);
     $display("SUMMARY: %0d walks sent again after a link reset, %0d stale LINK_RESET_ACKs, last token %h",
              u_iommu.walks_resent, u_iommu.stale_acks, u_iommu.current_token);
+    $display("SUMMARY: completer ID exact on %0d completions, old on %0d and new on %0d around a configuration packet, nonzero on %0d (%0d Completer Aborts)",
+             scoreboard.completer_ids.exact, scoreboard.completer_ids.old_values,
+             scoreboard.completer_ids.new_values, scoreboard.completer_ids.nonzero,
+             scoreboard.completer_ids.nonzero_aborts);
     $display("SUMMARY: %0d core cycles, %0.1f ns", core_cycle, $realtime);
     if (error_count == 0) begin
       $display("BENCH PASS");
@@ -613,7 +629,7 @@
     u_iommu.latency_min  = 4;
     u_iommu.latency_max  = 30;
     u_pcie.gap_percent   = 10;
-    start_up(40000);
+    start_up(100000);
     use_filler    = 1;
     random_fields = 1;
 
@@ -625,6 +641,12 @@
       random_read(RID_B, first_page + random.below(9), index % 40 == 39);
     end
     wait_idle();
+
+    // Completer ID cases of ECO 1, also a run of their own
+    use_filler         = 0;
+    random_fields      = 0;
+    u_pcie.gap_percent = 0;
+    completer_id_steps();
     finish_run();
   endtask
 
@@ -1217,6 +1239,166 @@
   endtask
 
   // ========================================================================
+  // Run: completer_id
+  // ========================================================================
+
+  // The last completion seen must carry the ID, once the block is idle
+  task automatic expect_last_id(bit [15:0] completer_id, string step);
+    if (u_pcie.last_completer_id !== completer_id) begin
+      report_error($sformatf("%s: last completion carries completer ID %h, expected %h",
+                             step, u_pcie.last_completer_id, completer_id));
+    end
+  endtask
+
+  // Completer ID before traffic, changed while idle, changed with reads in
+  // flight, on Completer Aborts and across core resets
+  task automatic run_completer_id();
+    u_fabric.latency_min = 20;
+    u_fabric.latency_max = 60;
+    u_iommu.latency_min  = 4;
+    u_iommu.latency_max  = 12;
+    start_up(60000);
+    completer_id_steps();
+    finish_run();
+  endtask
+
+  task automatic completer_id_steps();
+    bit [51:0] first_page = 52'hF_0000;
+    bit [51:0] no_read    = first_page + 8;
+    bit [51:0] faulting   = first_page + 9;
+    bit [15:0] changes[3] = '{16'h3C5A, 16'hE1D2, 16'h0F87};
+    bit [15:0] completer_id;
+    int        old_values;
+    int        new_values;
+    int        aborts;
+    longint    sops;
+    longint    release_cycle;
+
+    u_fabric.latency_min = 20;
+    u_fabric.latency_max = 60;
+    u_iommu.latency_min  = 4;
+    u_iommu.latency_max  = 12;
+    for (int page = 0; page < 8; page++) void'(u_iommu.remap(RID_C, first_page + page, MAP_READ));
+    void'(u_iommu.remap(RID_C, no_read, MAP_NO_READ));
+    void'(u_iommu.remap(RID_C, faulting, MAP_FAULT));
+
+    // Nonzero IDs before traffic
+    configure_id(0, 0, 0, 16'h0001);
+    configure_id(2, 1, 0, 16'hB5E3);
+    for (int page = 0; page < 8; page++) read(RID_C, at(first_page + page), 64);
+    wait_idle();
+    expect_last_id(16'hB5E3, "before traffic");
+
+    // Changes while idle: walking ones, all ones, zero
+    for (int step = 0; step < 18; step++) begin
+      completer_id = (step < 16) ? 16'd1 << step : (step == 16) ? 16'hFFFF : 16'h0000;
+      configure_id(step % 3, step % 2, 0, completer_id);
+      read(RID_C, at(first_page + step % 8, 256 * (step % 16)), (step % 4 == 0) ? 256 : 24);
+      wait_idle();
+      expect_last_id(completer_id, $sformatf("idle change %0d", step));
+    end
+
+    // Changes with reads in flight and completions leaving
+    u_fabric.latency_min = 200;
+    u_fabric.latency_max = 300;
+    u_pcie.ready_percent = 60;
+    old_values = scoreboard.completer_ids.old_values;
+    new_values = scoreboard.completer_ids.new_values;
+    configure_id(0, 0, 1, 16'h5AC3);
+    foreach (changes[step]) begin
+      int completions = scoreboard.completions;
+      for (int index = 0; index < 6; index++) read(RID_C, at(first_page + index, 1024 * step), 512);
+      read(RID_C, at(first_page + 7, 'hF00), 128);
+      while (scoreboard.completions < completions + 10 + 15 * step) cycles(1);
+
+      // More reads than request IDs, or more lines than slots, hold the
+      // packet in the header queue while completions leave
+      if (step == 0) begin
+        for (int index = 0; index < NUM_REQ + 8; index++) read(RID_C, at(first_page + index % 8, 64 * index), 16);
+      end
+      if (step == 2) begin
+        for (int index = 0; index < NUM_SLOTS / 64 + 1; index++) read(RID_C, at(first_page + index % 8), 1024);
+      end
+      if (step == 1) begin
+        u_pcie.ready_stall = 20;
+        configure_id(1, 1, 1, ~changes[step]);
+      end
+      configure_id(step % 3, 0, 1, changes[step]);
+      for (int index = 0; index < 4; index++) random_read(RID_C, first_page + random.below(8));
+      if (step == 1) wait_idle();
+    end
+    wait_idle();
+    expect_last_id(changes[2], "after changes in flight");
+    old_values = scoreboard.completer_ids.old_values - old_values;
+    new_values = scoreboard.completer_ids.new_values - new_values;
+    $display("SUMMARY: changes in flight left %0d completions open, %0d carried the old completer ID and %0d a new one",
+             old_values + new_values, old_values, new_values);
+    if (old_values + new_values == 0) report_error("no completion was left open to an old or new completer ID");
+    u_fabric.latency_min = 20;
+    u_fabric.latency_max = 60;
+    u_pcie.ready_percent = 100;
+
+    // Completer Aborts, at the start and in mid-request
+    aborts = scoreboard.completer_ids.nonzero_aborts;
+    configure_id(1, 1, 1, 16'hCA7E);
+    read(RID_C, at(no_read, 'h40), 16);
+    read(RID_C, at(first_page + 7, 'hE00), 256);
+    wait_idle();
+    expect_last_id(16'hCA7E, "Completer Abort");
+    configure_id(2, 0, 0, 16'h6B19);
+    read(RID_C, at(faulting, 'h100), 32);
+    wait_idle();
+    expect_last_id(16'h6B19, "Completer Abort of a fault fill");
+    if (scoreboard.completer_ids.nonzero_aborts - aborts != 3) begin
+      report_error($sformatf("%0d Completer Aborts carried a nonzero completer ID, expected 3",
+                             scoreboard.completer_ids.nonzero_aborts - aborts));
+    end
+
+    // Core reset in mid-traffic, a read waiting at its release
+    for (int trial = 0; trial < 2; trial++) begin
+      configure_id(1, 0, 1, trial == 0 ? 16'h9C3A : 16'h7E01);
+      for (int index = 0; index < 30; index++) random_read(RID_C, first_page + random.below(8));
+      if (trial == 0) begin
+        sops = u_pcie.sops;
+        while (u_pcie.sops < sops + 12) cycles(1);
+      end
+      else begin
+        wait_idle();
+      end
+      u_fabric.latency_min = 4;
+      u_fabric.latency_max = 4;
+      u_iommu.latency_min  = 1;
+      u_iommu.latency_max  = 1;
+      assert_core_reset();
+      read(RID_C, at(first_page + trial, 'h40), 16);
+      release_core_reset(6);
+      release_cycle = core_cycle;
+      sops = u_pcie.sops;
+      while (u_pcie.sops == sops) cycles(1);
+      $display("SUMMARY: first completion after core reset %0d, %0d cycles after its release, completer ID %h",
+               trial, core_cycle - release_cycle, u_pcie.last_completer_id);
+      expect_last_id(16'h0000, "first completion after core reset");
+      wait_idle();
+      u_fabric.latency_min = 20;
+      u_fabric.latency_max = 60;
+      u_iommu.latency_min  = 4;
+      u_iommu.latency_max  = 12;
+    end
+
+    // A new ID after the reset, kept across a walker reset
+    configure_id(2, 1, 0, 16'hD00D);
+    for (int index = 0; index < 10; index++) random_read(RID_C, first_page + random.below(8));
+    wait_idle();
+    expect_last_id(16'hD00D, "after core reset");
+    for (int index = 0; index < 10; index++) random_read(RID_C, first_page + random.below(8));
+    cycles(40);
+    pulse_walker_reset(6);
+    for (int index = 0; index < 10; index++) random_read(RID_C, first_page + random.below(8));
+    wait_idle();
+    expect_last_id(16'hD00D, "after walker reset");
+  endtask
+
+  // ========================================================================
   // Run: random
   // ========================================================================
 
@@ -1228,6 +1410,7 @@
     start_up(80000);
     use_filler    = 1;
     random_fields = 1;
+    random_ids    = 1;
     for (int index = 0; index < 36; index++) begin
       void'(u_iommu.remap(requesters[index % 3], first_page + 64 * (index % 4) + index / 3,
                           random.percent(85) ? MAP_READ : MAP_NO_READ));
@@ -1307,6 +1490,7 @@
       "core_reset":   run_core_reset();
       "walker_reset": run_walker_reset();
       "random":       run_random();
+      "completer_id": run_completer_id();
       default: begin
         $display("BENCH FAIL: unknown run %s", test_name);
         $fatal(1, "unknown run");
