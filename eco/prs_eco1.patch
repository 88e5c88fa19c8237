diff --git a/model/gen_cases.py b/model/gen_cases.py
index 091af67..c06f6e6 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -25,6 +25,10 @@ from tables import compile_rules, load_tables
 
 CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
 BIST_WINDOW = 4
+# clk period while a fabric reset cuts a command. The core then copies the held
+# data 16 to 24 ns after the request rises, which is after the DATA write that
+# follows the reset would land (12 ns) if the write did not wait.
+SLOW_CLOCK_PS = 8000
 STATUS_READY, STATUS_BUSY, STATUS_DONE = 1, 2, 4
 STATUS_FAIL = 0xFFF << 16
 
@@ -465,6 +469,45 @@ def fabric_reset():
         frame = packets.pad(packets.ethernet(TPID) + packets.vlan(ETH_IPV4) + packets.ipv4(PROTO_UDP)
                             + packets.udp(PORT_DNS) + packets.bytes(4), 64)
         run.slice(frame, options, group=2, gate=(AHB_DONE, check) if i == 0 else None)
+
+    # A read right after a command, with the handshake still open
+    settled = len(run.packets)
+    dns_action = action_word((field(0, 2, 0x3E), field(2, 2, 0x3F)))
+    run.command(ACTION_WRITE, 61, dns_action, wide=False, gate=(DONE, settled))
+    run.read(CMD, ACTION_WRITE << 28 | 61, chain=True)
+    for version in options:
+        version.actions[61] = dns_action
+
+    # Third and fourth pulses cut a bank write, each followed by a DATA write in
+    # the first cycle after it. hresetn falls two cycles after the command's
+    # address phase, so the request has risen, and stays low for three.
+    vxlan_frames = lambda: packets.vxlan_frame(64, 2)
+    dns_frames = lambda: packets.pad(packets.ethernet(ETH_IPV4) + packets.ipv4(PROTO_UDP)
+                                     + packets.udp(PORT_DNS) + packets.bytes(4), 64)
+    tcp_frames = lambda: packets.pad(packets.ethernet(ETH_IPV4) + packets.ipv4(PROTO_TCP)
+                                     + packets.tcp(), 64)
+    vxlan_word = Entry(UDP, two_bytes(PORT_VXLAN), END, 8, 0, 60, 0).word()
+    dns_word = Entry(UDP, two_bytes(PORT_DNS), END, 8, 0, 61, 0).word()
+    dns_place = place_of(placement, UDP, two_bytes(PORT_DNS))
+    pulses = [(vxlan_place, vxlan_word, DATA_LO, 0x5A5A0000, vxlan_frames),
+              (dns_place, dns_word, DATA_HI, dns_word >> 32 | 0x3F, dns_frames)]
+    for place, word, register, value, frame in pulses:
+        low, high = word & 0xFFFFFFFF, word >> 32
+        run.write(DATA_LO, low, gate=(DONE, len(run.packets)))
+        held = run.write(DATA_HI, high)
+        slow = run.clock(SLOW_CLOCK_PS, gate=(AHB_DONE, held))
+        run.write(CMD, BANK_WRITE << 28 | place[1] << 8 | place[2], expect=ANY, gate=(EVENTS, slow))
+        run.fabric_reset(3, gap=2)
+        run.write(register, value)
+        low, high = (value, high) if register == DATA_LO else (low, value)
+        run.read(DATA_LO, low, chain=True)
+        restored = run.clock(0, gate=(AHB_DONE, run.read(DATA_HI, high)))
+        run.data_hi = high
+        for i in range(4):
+            run.slice(tcp_frames(), options, gate=(EVENTS, slow) if i == 0 else None)
+        options = [rewrite(version, place, word) for version in options]
+        for i in range(6):
+            run.slice(frame(), options, group=2, gate=(EVENTS, restored) if i == 0 else None)
     return run
 
 
diff --git a/model/stimulus.py b/model/stimulus.py
index eeafe9d..6c3147a 100644
--- a/model/stimulus.py
+++ b/model/stimulus.py
@@ -19,7 +19,7 @@ NONE, BEATS, SLICES, DONE, AHB_DONE, TRAFFIC, RST_RISE, HRST_RISE, AHB_START, RS
 
 # Control events
 EV_RESET, EV_HRESET, EV_CREDIT_BLOCK, EV_CREDIT_DELAY, EV_WINDOW, EV_BACKLOG, EV_BIST, EV_WATCHDOG, EV_CREDIT_EXTRA, \
-    EV_FAULT = range(1, 11)
+    EV_FAULT, EV_CLOCK = range(1, 12)
 
 # Macro types of the bench's fault package
 NO_MACRO, WAY_BANK, HEADER_BUFFER, ACTION_TABLE = range(4)
@@ -49,14 +49,14 @@ class Run:
 
     def transfer(self, address, write, data=0, expect=OKAY, read=None, mask=0xFFFFFFFF,
                  gate=None, gap=0, size=2, trans=2, chain=False, select=True,
-                 poll=False, linked=False):
+                 poll=False, linked=False, reset=False):
         counter, value = _gate(gate)
         self.transfers.append(dict(
             address=address, write=write, data=data, expect=expect,
             read=read if read is not None else 0,
             mask=mask if read is not None else 0, counter=counter, value=value,
             gap=gap, size=size, trans=trans, chain=chain, select=select,
-            poll=poll, linked=linked))
+            poll=poll, linked=linked, reset=reset))
         return len(self.transfers)
 
     def write(self, address, data, **options):
@@ -65,6 +65,12 @@ class Run:
     def read(self, address, value=None, **options):
         return self.transfer(address, False, read=value, **options)
 
+    def fabric_reset(self, length, gap, gate=None):
+        """hresetn low for `length` cycles of hclk, from `gap` cycles after the edge
+        that took the address phase before, even while that transfer holds the bus."""
+        return self.transfer(0, False, data=length, gap=gap, gate=gate, trans=0, select=False,
+                             reset=True)
+
     def poll(self, address, value, mask, gap=20, **options):
         return self.transfer(address, False, read=value, mask=mask, poll=True, gap=gap, **options)
 
@@ -155,6 +161,11 @@ class Run:
                  | address << 8 | bit)
         return self.event(EV_FAULT, param, gate=gate)
 
+    def clock(self, period_ps, gate=None):
+        """clk runs at `period_ps` from now on, or at the stated period again for 0."""
+        assert period_ps < 1 << 16
+        return self.event(EV_CLOCK, period_ps, gate=gate)
+
     # Files
 
     def write_files(self, folder):
@@ -179,7 +190,7 @@ class Run:
     def _transfer_line(t):
         return (t["mask"] << 128 | t["read"] << 96 | t["data"] << 64
                 | t["counter"] << 60 | t["value"] << 40 | t["gap"] << 32
-                | t["poll"] << 28 | t["expect"] << 26 | t["write"] << 25
+                | t["reset"] << 29 | t["poll"] << 28 | t["expect"] << 26 | t["write"] << 25
                 | t["size"] << 22 | t["trans"] << 20 | t["chain"] << 19
                 | t["select"] << 18 | t["linked"] << 17 | t["address"])
 
diff --git a/rtl/prs_ahb.sv b/rtl/prs_ahb.sv
index b04c0f8..80503ce 100644
--- a/rtl/prs_ahb.sv
+++ b/rtl/prs_ahb.sv
@@ -1,11 +1,13 @@
 // AHB-Lite slave and command registers, hclk domain.
 //
-// Reads and DATA_LO/DATA_HI writes take one wait state. A CMD write holds
-// the bus while its command crosses to clk through a four-phase
-// request/acknowledge with held data, and ends OKAY or ERROR on the
-// acknowledge. The request flop is kept out of hresetn, so a command that
-// is already on its way finishes its handshake in the background and the
-// next command waits for that before it raises the request again.
+// Reads take one wait state, and so do DATA_LO/DATA_HI writes while no
+// command handshake is open. A CMD write holds the bus while its command
+// crosses to clk through a four-phase request/acknowledge with held data,
+// and ends OKAY or ERROR on the acknowledge. The request flop is kept out
+// of hresetn, so a command that is already on its way finishes its
+// handshake in the background. The next command, and any DATA write, waits
+// for that handshake to return to idle, so the held data never changes
+// under a command.
 module prs_ahb (
     input  logic        hclk,
     input  logic        hresetn,
@@ -110,9 +112,11 @@ module prs_ahb (
 
     // Command checks
     logic handshake_idle;
+    logic data_write;
     logic op_defined;
 
     assign handshake_idle = !cmd_req && !ack_sync;
+    assign data_write = write && ((register_select == REG_LO) || (register_select == REG_HI));
     assign op_defined = (hwdata[31:28] != 4'd0) && (hwdata[31:28] <= OP_BIST_START);
 
     // Bus state
@@ -139,9 +143,12 @@ module prs_ahb (
                     end
                 end
 
+                // A DATA write waits here while a handshake is open.
                 ACCESS: begin
-                    hreadyout <= 1'b1;
-                    state <= IDLE;
+                    if (handshake_idle || !data_write) begin
+                        hreadyout <= 1'b1;
+                        state <= IDLE;
+                    end
                 end
 
                 // hwdata stays valid for the whole data phase, so the op is
@@ -218,8 +225,8 @@ module prs_ahb (
     logic [31:0] data_lo;
     logic [31:0] data_hi;
 
-    assign lo_enable = (state == ACCESS) && write && (register_select == REG_LO);
-    assign hi_enable = (state == ACCESS) && write && (register_select == REG_HI);
+    assign lo_enable = (state == ACCESS) && handshake_idle && write && (register_select == REG_LO);
+    assign hi_enable = (state == ACCESS) && handshake_idle && write && (register_select == REG_HI);
     assign cmd_enable = (state == COMMAND) && handshake_idle;
 
     prs_icg u_lo_icg (
@@ -243,10 +250,6 @@ module prs_ahb (
         .gated_clk (cmd_clk)
     );
 
-    // A DATA write after hresetn can land while a dropped command is still
-    // pending, but no sooner than three hclk cycles (6 ns) after its request
-    // rose. prs_cfg copies the data on the edge that takes the request, at
-    // most five clk cycles (5.3 ns) after it rose, so the copy comes first.
     always_ff @(posedge lo_clk) begin
         data_lo <= hwdata;
     end
diff --git a/tb/prs_tb.sv b/tb/prs_tb.sv
index 427cbf1..80a628a 100644
--- a/tb/prs_tb.sv
+++ b/tb/prs_tb.sv
@@ -7,16 +7,23 @@ module prs_tb;
     localparam int CYCLES = 11;
 
     // Clocks
-    realtime clk_half = 1.06667ns / 2.0;
+    realtime stated_half = 1.06667ns / 2.0;
+    realtime clk_half;
     logic clk;
     logic hclk;
     real period_ns;
+    logic [15:0] clock_period;
 
+    // A control event can run clk at another period (in ps) for a while
     initial begin
         clk = 1'b0;
         if ($value$plusargs("period_ns=%f", period_ns))
-            clk_half = period_ns * 1ns / 2.0;
-        forever #(clk_half) clk = ~clk;
+            stated_half = period_ns * 1ns / 2.0;
+        clk_half = stated_half;
+        forever begin
+            #(clk_half) clk = ~clk;
+            clk_half = clock_period != 0 ? clock_period * 1ps / 2.0 : stated_half;
+        end
     end
 
     initial begin
@@ -169,6 +176,7 @@ module prs_tb;
         .watchdog         (watchdog),
         .hreset_requests  (hreset_requests),
         .hreset_length    (hreset_length),
+        .clock_period     (clock_period),
         .finished         (control_finished)
     );
 
diff --git a/tb/prs_tb_ahb.sv b/tb/prs_tb_ahb.sv
index e4d7458..ef7d900 100644
--- a/tb/prs_tb_ahb.sv
+++ b/tb/prs_tb_ahb.sv
@@ -1,6 +1,11 @@
-// AHB-Lite master and fabric reset: runs the transfers of tests/cases/NAME.ahb
+// AHB-Lite master and fabric reset: runs the transfers and resets of tests/cases/NAME.ahb
 `timescale 1ns/1ps
 
+// Folder of the case files, from the project's root
+`ifndef PRS_CASES
+`define PRS_CASES "tests/cases/"
+`endif
+
 module prs_tb_ahb (
     input  logic              hclk,
     input  logic [15:0][31:0] counts,
@@ -32,6 +37,7 @@ module prs_tb_ahb (
     localparam int MAX_TRANSFERS = 2048;
     localparam int INITIAL_RESET = 8;
     localparam int RETRY_GAP = 6;
+    localparam int DATA_WAIT_LIMIT = 64;
 
     logic [159:0] lines [0:MAX_TRANSFERS];
     int count;
@@ -47,6 +53,8 @@ module prs_tb_ahb (
     int requests_seen;
     int retries;
     int data_cycles;
+    logic pulsed;
+    logic handshake_open;
     string test;
     string transfers;
 
@@ -58,7 +66,7 @@ module prs_tb_ahb (
             transfers = test;
         for (int i = 0; i <= MAX_TRANSFERS; i++)
             lines[i] = '0;
-        $readmemh({"tests/cases/", transfers, ".ahb"}, lines);
+        $readmemh({`PRS_CASES, transfers, ".ahb"}, lines);
         count = int'(lines[0][31:0]);
         issue = 0;
         gap_left = 0;
@@ -72,6 +80,8 @@ module prs_tb_ahb (
         requests_seen = 0;
         retries = 0;
         data_cycles = 0;
+        pulsed = 1'b0;
+        handshake_open = 1'b0;
         hresetn = 1'b0;
         hsel = 1'b0;
         haddr = '0;
@@ -141,11 +151,20 @@ module prs_tb_ahb (
             repeat_it = 1'b1;
             retries = retries + 1;
         end
-        // Reads and data register writes take exactly one wait state
-        if (!hresp && line[21:20] == 2'b10 && line[18] && (!line[25] || line[11:0] != 12'h010)
-            && data_cycles != 2)
-            fail($sformatf("transfer %0d to %03h ended after %0d wait states, not one", i, line[11:0],
-                           data_cycles - 1));
+        // Reads take exactly one wait state, and so do DATA_LO and DATA_HI writes
+        // unless a command handshake may still be open. A command opens one, and
+        // a DATA write that completes shows that it has closed.
+        if (!hresp && line[21:20] == 2'b10 && line[18] && (!line[25] || line[11:0] != 12'h010)) begin
+            if (line[25] && handshake_open) begin
+                if (data_cycles > DATA_WAIT_LIMIT + 1)
+                    fail($sformatf("transfer %0d to %03h ended after %0d wait states, more than %0d", i,
+                                   line[11:0], data_cycles - 1, DATA_WAIT_LIMIT));
+            end else if (data_cycles != 2)
+                fail($sformatf("transfer %0d to %03h ended after %0d wait states, not one", i, line[11:0],
+                               data_cycles - 1));
+            if (line[25])
+                handshake_open = 1'b0;
+        end
         if (!hresp && !line[25] && line[159:128] != 0) begin
             if ((hrdata & line[159:128]) != (line[127:96] & line[159:128])) begin
                 if (line[28])
@@ -163,6 +182,12 @@ module prs_tb_ahb (
             done <= done + 1;
     endtask
 
+    task automatic start_reset(int length);
+        reset_left = length;
+        pulsed = 1'b1;
+        hresetn <= 1'b0;
+    endtask
+
     function automatic logic [31:0] gate_count(logic [3:0] id);
         // The fabric reset count changes in this block, ahead of the shared copy
         return id == 4'd7 ? hreset_rises : counts[id];
@@ -174,8 +199,7 @@ module prs_tb_ahb (
         // Fabric reset pulses
         if (hreset_requests != 32'(requests_seen)) begin
             requests_seen = int'(hreset_requests);
-            reset_left = int'(hreset_length);
-            hresetn <= 1'b0;
+            start_reset(int'(hreset_length));
         end
         if (!hresetn)
             reset_cycles = reset_cycles + 1;
@@ -200,7 +224,7 @@ module prs_tb_ahb (
             reset_left = reset_left - 1;
             if (reset_left == 0) begin
                 hresetn <= 1'b1;
-                if (requests_seen > 0)
+                if (pulsed)
                     hreset_rises = hreset_rises + 1;
             end
         end else begin
@@ -224,6 +248,8 @@ module prs_tb_ahb (
                 data_valid = 1'b1;
                 data_index = address_index;
                 data_cycles = 0;
+                if (transfer(address_index)[25] && transfer(address_index)[11:0] == 12'h010)
+                    handshake_open = 1'b1;
                 hwdata <= transfer(address_index)[95:64];
                 started <= 32'(address_index + 1);
             end
@@ -240,15 +266,22 @@ module prs_tb_ahb (
                     gap_left = int'(next_line[39:32]);
                     gap_loaded = 1'b1;
                 end
-                if (data_valid && !next_line[19])
+                // A fabric reset line does not wait for the data phase before it,
+                // so its gap counts from the edge that took that address phase.
+                if (data_valid && !next_line[19] && !next_line[29])
                     drive_idle();
                 else if (gap_left > 0) begin
                     gap_left = gap_left - 1;
                     drive_idle();
                 end else if (gate_count(next_line[63:60]) >= 32'(next_line[59:40])) begin
-                    drive_address(issue);
-                    address_valid = 1'b1;
-                    address_index = issue;
+                    if (next_line[29]) begin
+                        start_reset(int'(next_line[95:64]));
+                        done <= done + 1;
+                    end else begin
+                        drive_address(issue);
+                        address_valid = 1'b1;
+                        address_index = issue;
+                    end
                     issue = issue + 1;
                     gap_loaded = 1'b0;
                 end else
diff --git a/tb/prs_tb_control.sv b/tb/prs_tb_control.sv
index 90841d2..6c7a8d1 100644
--- a/tb/prs_tb_control.sv
+++ b/tb/prs_tb_control.sv
@@ -1,6 +1,11 @@
-// Core reset, credit behaviour, macro faults and run events from tests/cases/NAME.ctl
+// Core reset, credit behaviour, macro faults, clk period and run events from tests/cases/NAME.ctl
 `timescale 1ns/1ps
 
+// Folder of the case files, from the project's root
+`ifndef PRS_CASES
+`define PRS_CASES "tests/cases/"
+`endif
+
 module prs_tb_control (
     input  logic             clk,
     input  logic [15:0][31:0] counts,
@@ -22,6 +27,7 @@ module prs_tb_control (
     output logic [31:0]      watchdog,
     output logic [31:0]      hreset_requests,
     output logic [31:0]      hreset_length,
+    output logic [15:0]      clock_period,
     output logic             finished
 );
 
@@ -35,6 +41,7 @@ module prs_tb_control (
     localparam int EV_WATCHDOG = 8;
     localparam int EV_CREDIT_EXTRA = 9;
     localparam int EV_FAULT = 10;
+    localparam int EV_CLOCK = 11;
     localparam int INITIAL_RESET = 16;
 
     logic [63:0] lines [0:255];
@@ -52,7 +59,7 @@ module prs_tb_control (
         end
         for (int i = 0; i < 256; i++)
             lines[i] = '0;
-        $readmemh({"tests/cases/", test, ".ctl"}, lines);
+        $readmemh({`PRS_CASES, test, ".ctl"}, lines);
         count = int'(lines[0]);
         index = 0;
         rst_n = 1'b0;
@@ -75,6 +82,7 @@ module prs_tb_control (
         watchdog = 200000;
         hreset_requests = 0;
         hreset_length = 0;
+        clock_period = 0;
         finished = 1'b0;
         for (int s = 0; s < 4; s++)
             block_left[s] = 0;
@@ -177,6 +185,7 @@ module prs_tb_control (
                     prs_tb_faults::selecting <= param[18];
                     prs_tb_faults::stuck_macro <= 32'(param[21:20]);
                 end
+                EV_CLOCK: clock_period <= param[15:0];
                 default: begin
                     $display("BENCH FAIL: unknown event kind %0d in line %0d", kind, index);
                     $finish;
diff --git a/tb/prs_tb_sink.sv b/tb/prs_tb_sink.sv
index ea91a03..8b9ee7b 100644
--- a/tb/prs_tb_sink.sv
+++ b/tb/prs_tb_sink.sv
@@ -2,6 +2,11 @@
 // each beat against the expected fields of tests/cases/NAME.exp
 `timescale 1ns/1ps
 
+// Folder of the case files, from the project's root
+`ifndef PRS_CASES
+`define PRS_CASES "tests/cases/"
+`endif
+
 module prs_tb_sink (
     input  logic             clk,
     input  logic             rst_n,
@@ -104,7 +109,7 @@ module prs_tb_sink (
             words[w] = '0;
         for (int s = 0; s < 65536; s++)
             seq_packet[s] = -1;
-        $readmemh({"tests/cases/", expected, ".exp"}, words);
+        $readmemh({`PRS_CASES, expected, ".exp"}, words);
         total = int'(words[0][31:0]);
         packet_count = 0;
         alt_count = 0;
diff --git a/tb/prs_tb_source.sv b/tb/prs_tb_source.sv
index 6b1f62a..531719f 100644
--- a/tb/prs_tb_source.sv
+++ b/tb/prs_tb_source.sv
@@ -1,6 +1,11 @@
 // Ingress buffer side: offers the beats of tests/cases/NAME.ing
 `timescale 1ns/1ps
 
+// Folder of the case files, from the project's root
+`ifndef PRS_CASES
+`define PRS_CASES "tests/cases/"
+`endif
+
 module prs_tb_source (
     input  logic              clk,
     input  logic              rst_n,
@@ -44,7 +49,7 @@ module prs_tb_source (
             test = "none";
         for (int i = 0; i <= MAX_BEATS; i++)
             lines[i] = '0;
-        $readmemh({"tests/cases/", test, ".ing"}, lines);
+        $readmemh({`PRS_CASES, test, ".ing"}, lines);
         count = int'(lines[0][31:0]);
         index = 0;
         gap_left = 0;
diff --git a/tests/cases/fabric_reset.ahb b/tests/cases/fabric_reset.ahb
index 99ff545..72b657f 100644
--- a/tests/cases/fabric_reset.ahb
+++ b/tests/cases/fabric_reset.ahb
@@ -1,5 +1,5 @@
 // generated by python3 model/gen_cases.py from the reference model, do not edit
-0000000000000000000000000000000000000054
+0000000000000000000000000000000000000065
 00000000000000000f1e2d3c0000000002a40008
 ffffffff0f1e2d3c000000000000000000ac0008
 ffffffff50525301000000000000000000a40000
@@ -84,3 +84,20 @@ ffffffff50525301000000000000000000a40000
 ffffffff2468ace0000000000000000000ac0008
 000000000000000000010c000000000002a40008
 0000000000000000400000000000000002a40010
+000000000000000007f09f803000420002a40008
+00000000000000003000003d0000000002a40010
+ffffffff3000003d000000000000000000ac0010
+000000000000000012b500003000420002a40008
+0000000000000000fc803c050000000002a4000c
+0000000000000000100000ada00005000ea40010
+0000000000000000000000030000000220800000
+00000000000000005a5a00000000000002a40008
+ffffffff5a5a0000000000000000000000ac0008
+fffffffffc803c05000000000000000000a4000c
+00000000000000000035000030004c0002a40008
+0000000000000000fc803d050000000002a4000c
+0000000000000000100000b4a00007000ea40010
+0000000000000000000000030000000220800000
+0000000000000000fc803d3f0000000002a4000c
+ffffffff00350000000000000000000000ac0008
+fffffffffc803d3f000000000000000000a4000c
diff --git a/tests/cases/fabric_reset.ctl b/tests/cases/fabric_reset.ctl
index bb5394f..0090767 100644
--- a/tests/cases/fabric_reset.ctl
+++ b/tests/cases/fabric_reset.ctl
@@ -1,6 +1,10 @@
 // generated by python3 model/gen_cases.py from the reference model, do not edit
-0000000000000004
+0000000000000008
 0000000800001f40
 00000004f0000003
 200008020000001e
 8000500200000014
+4000590b00001f40
+40005e0b00000000
+4000600b00001f40
+4000650b00000000
diff --git a/tests/cases/fabric_reset.exp b/tests/cases/fabric_reset.exp
index 2be4e36..0d42062 100644
--- a/tests/cases/fabric_reset.exp
+++ b/tests/cases/fabric_reset.exp
@@ -1,5 +1,5 @@
 // generated by python3 model/gen_cases.py from the reference model, do not edit
-0000000000000306
+0000000000000412
 1000000000010101
 2000000000040004
 300081003a5ef660
@@ -774,3 +774,271 @@
 30004200000019f8
 3000bd0094117531
 32004d000000934e
+1000000000010143
+2000000000030003
+30008100e1f79e17
+30008400a219fcfb
+320088003ca8b75a
+300042000000d595
+300085003da9f799
+320089003aa1669c
+1000000000010144
+2000000000030003
+30008100aafd7b62
+300084005721c8a5
+3200880074c3e15e
+3000420000004c3d
+30008500871bf38e
+32008900bacd2fae
+1000000000010145
+2000000000030003
+300081002e9c636b
+300084004fe236de
+32008800c39f8827
+300042000000d3b3
+3000850062f5cfd8
+3200890002656c08
+1000000000010146
+2000000000030003
+30008100e1f46854
+300084006532de3b
+32008800798f4cb2
+300042000000a46f
+30008500e7c0b4b3
+320089006465df16
+1000020000020147
+2000000000050003
+3000810037b98a89
+3000430000000ead
+3000430000009f02
+3000840083db38ee
+3200bc0028e112b5
+300042000000d2a0
+300085008e833297
+3200bd0008e8e3f9
+2001000000050003
+3000810037b98a89
+3000430000000ead
+3000430000009f02
+3000bc005a9c3569
+3200bc0028e112b5
+300042000000d2a0
+3000bd009211e241
+3200bd0008e8e3f9
+1000020000020148
+2000000000050003
+30008100b5e9ee04
+300043000000aee7
+3000430000005b1d
+3000840011c5e791
+3200bc00d34812b5
+300042000000a302
+30008500bd53a0da
+3200bd0008627786
+2001000000050003
+30008100b5e9ee04
+300043000000aee7
+3000430000005b1d
+3000bc00ac89394c
+3200bc00d34812b5
+300042000000a302
+3000bd008f11fe00
+3200bd0008627786
+1000020000020149
+2000000000050003
+300081002fa5ffb0
+3000430000005d9f
+3000430000002d92
+30008400c124bc17
+3200bc00d4f912b5
+300042000000ddf4
+30008500adae31d1
+3200bd0008c1d0f9
+2001000000050003
+300081002fa5ffb0
+3000430000005d9f
+3000430000002d92
+3000bc006dbc3ed1
+3200bc00d4f912b5
+300042000000ddf4
+3000bd00f0115c15
+3200bd0008c1d0f9
+100002000002014a
+2000000000050003
+30008100d84b78e0
+3000430000008e99
+3000430000004144
+30008400d032aa22
+3200bc00159912b5
+300042000000a15e
+30008500d997bae3
+3200bd0008d10951
+2001000000050003
+30008100d84b78e0
+3000430000008e99
+3000430000004144
+3000bc003faf7d51
+3200bc00159912b5
+300042000000a15e
+3000bd00581157e4
+3200bd0008d10951
+100002000002014b
+2000000000050003
+30008100ce0d8775
+300043000000f63e
+300043000000eef9
+300084007d2b8019
+3200bc00bb0512b5
+30004200000084b6
+3000850075d5caa8
+3200bd0008bf67a5
+2001000000050003
+30008100ce0d8775
+300043000000f63e
+300043000000eef9
+3000bc007ed9d4f1
+3200bc00bb0512b5
+30004200000084b6
+3000bd00ed114092
+3200bd0008bf67a5
+100002000002014c
+2000000000050003
+30008100052aaf06
+300043000000c120
+3000430000006d2c
+30008400fd09d22a
+3200bc00c39e12b5
+30004200000056d8
+300085008dd61a21
+3200bd000800e06f
+2001000000050003
+30008100052aaf06
+300043000000c120
+3000430000006d2c
+3000bc00033ba65e
+3200bc00c39e12b5
+30004200000056d8
+3000bd00b511d4c0
+3200bd000800e06f
+100000000001014d
+2000000000030003
+30008100258d7235
+30008400a26dafdb
+3200880078099a68
+3000420000001195
+300085007a6da803
+32008900fdfeb11c
+100000000001014e
+2000000000030003
+300081000e7330bb
+3000840052cefd0e
+32008800ec1bab76
+30004200000010a8
+30008500a642c816
+32008900f1c4f615
+100000000001014f
+2000000000030003
+30008100e96652d9
+30008400fc71de21
+32008800796f283c
+300042000000f295
+300085004991ac2a
+32008900f6846e9f
+1000000000010150
+2000000000030003
+300081005234a551
+30008400568eff03
+32008800c258898e
+3000420000002399
+30008500daef6f5a
+3200890071447e88
+1000020000020151
+2000000000030003
+30008100c86199ce
+30008400334abf49
+32007e00000019d4
+3000420000008226
+30008500d3ae6bcd
+32007f0000000035
+2001000000030003
+30008100c86199ce
+3000bc0080e10e08
+32007e00000019d4
+3000420000008226
+3000bd000111fd39
+32007f0000000035
+1000020000020152
+2000000000030003
+3000810017701ed1
+300084006ffa5696
+32007e00000088b6
+300042000000a42b
+300085008d4ff92b
+32007f0000000035
+2001000000030003
+3000810017701ed1
+3000bc009bbf53bf
+32007e00000088b6
+300042000000a42b
+3000bd00df1143a6
+32007f0000000035
+1000020000020153
+2000000000030003
+300081003572b7af
+300084007282296d
+32007e00000070a7
+30004200000098eb
+300085000e4b13ae
+32007f0000000035
+2001000000030003
+300081003572b7af
+3000bc009f01fd36
+32007e00000070a7
+30004200000098eb
+3000bd002e11a38f
+32007f0000000035
+1000020000020154
+2000000000030003
+30008100d62f04e5
+30008400b2ca2432
+32007e000000fb0a
+300042000000e548
+30008500c79b7d0a
+32007f0000000035
+2001000000030003
+30008100d62f04e5
+3000bc0042853fe6
+32007e000000fb0a
+300042000000e548
+3000bd00db11147f
+32007f0000000035
+1000020000020155
+2000000000030003
+3000810078f8faf4
+30008400cb4f9a6c
+32007e0000007f60
+3000420000005877
+3000850051756e93
+32007f0000000035
+2001000000030003
+3000810078f8faf4
+3000bc002abe70eb
+32007e0000007f60
+3000420000005877
+3000bd00b2111bfe
+32007f0000000035
+1000020000020156
+2000000000030003
+300081002a164aca
+30008400b7ef0192
+32007e00000020a4
+3000420000002d08
+30008500c5258666
+32007f0000000035
+2001000000030003
+300081002a164aca
+3000bc007cca34ed
+32007e00000020a4
+3000420000002d08
+3000bd008b11907d
+32007f0000000035
diff --git a/tests/cases/fabric_reset.ing b/tests/cases/fabric_reset.ing
index dca5664..f690a28 100644
--- a/tests/cases/fabric_reset.ing
+++ b/tests/cases/fabric_reset.ing
@@ -1,5 +1,5 @@
 // generated by python3 model/gen_cases.py from the reference model, do not edit
-000000000000000000000000000000000000000000000000000000000000000000000000000000a2
+000000000000000000000000000000000000000000000000000000000000000000000000000000ca
 40004600010182007c1667d4e531927e11747c7507a4663581ff0008cf3f23150bb4312060f65e3a
 0000000001018000b03c560ea91b60d49e6210d0fd1842a91db961e9e60879688544b512b305c23b
 0000000001018100e0da5b8e4971e195ba7494dcf22531b37d09f28a109b24ce9435e684a6e77f16
@@ -162,3 +162,43 @@
 0000000001418100134863bfc141e64a84e938e32a1bc8286cb5c94ff0d035000a9c46625467170a
 0000000001428200f92631751194d4ef05721d36fcb30008344b0081f8194c2f2dee5cc358293da8
 0000000001428100a270b9838d4190e8b3d22d700e274d914e9373cbcb5335004e759a544181a79b
+a000050001438200a93dfbfc19a209fc064399eb01fa8e0ad125000895d58c852e64c593179ef7e1
+00000000014381004611d05c976b33ebb081d86088310d8afa50f3f8bc199c66a13a5ab7a83c99f7
+00000000014482001b87a5c82157f1790669013893b63e5cb4a700083d4ca60d94d0beab627bfdaa
+00000000014481007ec80a914894ba2d1f8dba7f8833d659a7509ee3a399ae2fcdba5ee1c3748ef3
+0000000001458200f562de36e24fbc8b06a8e7775e3bc8b7e5da0008b3d3de4906a322ea6b639c2e
+00000000014581007aabbc0d83f208f7d343292bf42b018a65509139b8a2086c650227889fc3d8cf
+0000000001468200c0e73bde3265c5d9062543c47cf7f274025c00086fa4a9f30164b39e5468f4e1
+0000000001468100a5fd30ff782215d0419d19dfb50bebe4aa5016708b5d16df6564b24c8f79b3b4
+a0000600014782001192f33b33f469359c5a0008029f0081ad0e0081a0d2f0a10bc40878898ab937
+0000000001478100b93fc84f002f6003fa9af9e3e80821653324b512e1289732838eee38db8341e2
+0000000001488200118f78be95e84c3989ac00081d5b0081e7ae008102a3e621dd1ee7f704eee9b5
+0000000001488100f96ca517cc3a3fc41ee7867762087480c75fb51248d3daa053bd91e7c51100fe
+000000000149820011f0e1c4ecb6d13ebc6d0008922d00819f5d0081f4dda2fd15e69472b0ffa52f
+000000000149810052f1d633fb35f893dd17f9d0c1081376125bb512f9d4d131aead17bc24c1155c
+00000000014a820011584449fb29517daf3f000844410081998e00815ea1159f90ce26a4e0784bd8
+00000000014a8100de9db401650a9f6623685109d10800e25ad5b5129915e3ba97d922aa32d0e457
+00000000014b820011edb423f1a9f1d4d97e0008f9ee00813ef60081b68449ac3a92cbd475870dce
+00000000014b8100cf1bd329b3a91293c0bda567bf0829fab59cb51205bba8cad57519802b7d9240
+00000000014c820011b5d69a8ac35ea63b0300082c6d008120c10081d856bc737322f55406af2a05
+00000000014c8100f01972196f4d302430b76fe000083b73bfceb5129ec3211ad68d2ad209fdc0d4
+a0000700014d82006d7adbaf6da2cd83064756d0843229340fce00089511ae002a57db3335728d25
+00000000014d8100e68380406588bfa832138841c48df292b650eadfc9341cb1fefd689a097803a8
+00000000014e820042a60efdce52314906424207f92eff421e7d0008a8105547f5e32ed0bb30730e
+00000000014e810048c2f8392ccdc5850b6bee2b36c45fc22d50019f0cc615f6c4f176ab1bec16c8
+00000000014f8200914921de71fca347060a1cad0b20d25020b7000895f2d9ef4d719621d95266e9
+00000000014f8100ea61861597328cdda9b5816acfca7003c850489068ea9f6e84f63c286f792aac
+0000000001508200efda03ff8e56643106d52d628f84e6b4d36b00089923b1ac000c49e751a53452
+0000000001508100ef654456192ce62b3c3ad30a94ddd1ad0750877774f9887e44718e8958c25a6f
+a000080001518200aed349bf4a3339fd11012b259622080ee1800008268275c1fc7b7ee3ce9961c8
+000000000151810015f23af2c0fd5fd53c27c8c6d353d622c65863bf65ba0be913b93500d419cd6b
+00000000015282004f8d9656fa6fa64311df0d6b5f17bf53bf9b00082ba4ce9af49607add11e7017
+00000000015281001ada779f610aa6196e2a16b81fabab1f41243d8bd3fc67b3ba033500b6882bf9
+00000000015382004b0e6d2982728fa3112ef30fa57c36fd019f0008eb982d7bb8799195afb77235
+0000000001538100f5da4bcf0300aeb9444ea6f2c9336b0270f387cf5806b7c9f1c13500a770ae13
+00000000015482009bc73224cab27f1411db20125188e63f8542000848e57ce618f13e25e5042fd6
+0000000001548100edf7c137ec2f79947431f7102425243eb08b90c5a95ab9e64c7e35000afb0a7d
+000000000155820075516c9a4fcbfe1b11b20075671feb70be2a00087758447ad5065e0af4faf878
+0000000001558100f5f2a20bb5245e31b2ec8a33ab3e5d5d9fd84720f44a1c02c79f3500607f936e
+000000000156820025c59201efb77d90118b30fea64ded34ca7c0008082dd5de915baaf0ca4a162a
+0000000001568100cd7ac08784398b81076518144a4ce01e3f10d5a2074cc81cda393500a4206686
