diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -39,15 +39,15 @@
     {"port": "presetn", "active": "low", "sync": false}
   ],
   "bench": {
-    "top": "mangaba_dfe_tb",
-    "files": ["tb/mangaba_dfe_tb.sv"],
+    "top": "dfe_tracking_tb",
+    "files": ["tb/dfe_tracking_tb.sv"],
     "inc": [],
     "data": ["tests/cases"],
     "seconds": 40,
     "timescale": "1ns/1ps",
-    "plusargs": ["+test=workload", "+test=short", "+test=seg6", "+test=seg1024", "+test=lost",
-                 "+test=core_reset", "+test=apb_reset", "+test=apb_core_reset", "+test=table",
-                 "+test=bist", "+test=bist_entry", "+test=settings"]
+    "plusargs": ["+test=track_workload", "+test=base_cases", "+test=track_slots", "+test=track_gaps",
+                 "+test=track_halves", "+test=track_chain", "+test=track_register", "+test=track_drift",
+                 "+test=track_step_limits", "+test=track_pending", "+test=track_saturate"]
   },
   "spec": "doc/specification.rst",
   "model": "model/dfe_model.py",
diff -ruN a/tb/dfe_tracking_tb.sv b/tb/dfe_tracking_tb.sv
--- a/tb/dfe_tracking_tb.sv
+++ b/tb/dfe_tracking_tb.sv
@@ -0,0 +1,1124 @@
+// Mangaba-DFE tracking testbench
+
+`timescale 1ns/1ps
+
+module dfe_tracking_tb;
+
+    // Register map
+    localparam logic [11:0] ADDR_ID            = 12'h000;
+    localparam logic [11:0] ADDR_CTRL          = 12'h004;
+    localparam logic [11:0] ADDR_STATUS        = 12'h008;
+    localparam logic [11:0] ADDR_SEG_LENGTH    = 12'h00C;
+    localparam logic [11:0] ADDR_TRAIN_STEP    = 12'h010;
+    localparam logic [11:0] ADDR_TRACK_STEP    = 12'h014;
+    localparam logic [11:0] ADDR_TABLE_ADDR    = 12'h018;
+    localparam logic [11:0] ADDR_TABLE_DATA_LO = 12'h01C;
+    localparam logic [11:0] ADDR_TABLE_DATA_HI = 12'h020;
+    localparam logic [11:0] ADDR_SEQ_COUNT     = 12'h024;
+
+    localparam logic [31:0] ID_VALUE     = 32'h4D44_4645;
+    localparam logic [31:0] STATUS_RESET = 32'h0000_0010;
+
+    // The top stands with its default parameter, which the cases name
+    localparam int DUT_FB_TAPS = 72;
+
+    localparam int PIPELINE_CYCLES = 16;
+    localparam int SLOT_CYCLES     = 9;
+    localparam int APB_TIMEOUT     = 32;
+    localparam int APB_MAX_WAITS   = 14;
+    localparam int MAX_SYMBOLS     = 262144;
+
+    localparam int TRACK_STEP_MIN = 6;
+    localparam int TRACK_STEP_MAX = 10;
+    localparam real TRACKING_MSE_RATIO_MAX = 0.8;
+
+    // A decision is registered in cycle 13 of its slot. With the next slot this many cycles later
+    // or more, the error of symbol n + 1 enters the error line before the slot of n + 2 starts.
+    localparam int EARLY_ERROR_SPACING = 14;
+
+    // Clocks
+    real clk_period  = 10.0;
+    real pclk_period = 20.0;
+    logic clk  = 1'b0;
+    logic pclk = 1'b0;
+
+    string test_name = "base_cases";
+    string case_root = "tests/cases";
+    string case_override = "";
+
+    initial begin
+        void'($value$plusargs("test=%s", test_name));
+        void'($value$plusargs("cases=%s", case_root));
+        void'($value$plusargs("case=%s", case_override));
+        void'($value$plusargs("period_ns=%f", clk_period));
+        forever #(clk_period / 2.0) clk = ~clk;
+    end
+
+    // Put the pclk edges on falling clk edges, half a core cycle from the core's sampling edge
+    initial begin
+        #(pclk_period / 2.0);
+        forever begin
+            pclk = ~pclk;
+            #(pclk_period / 2.0);
+        end
+    end
+
+    // Pins
+    logic        rst_n;
+    logic        presetn;
+
+    logic        in_valid = 1'b0;
+    logic [9:0]  in_symbol = '0;
+    logic        in_seg_sync = 1'b0;
+    logic        in_group_start = 1'b0;
+
+    wire         out_valid;
+    wire  [9:0]  out_soft;
+    wire  [2:0]  out_decision;
+    wire         out_seg_sync;
+    wire         out_group_start;
+    wire         out_training;
+
+    logic        psel = 1'b0;
+    logic        penable = 1'b0;
+    logic        pwrite = 1'b0;
+    logic [11:0] paddr = '0;
+    logic [31:0] pwdata = '0;
+    wire  [31:0] prdata;
+    wire         pready;
+    wire         pslverr;
+
+    logic        mbist_en = 1'b0;
+    logic [3:0]  mbist_select = '0;
+    logic [9:0]  mbist_addr = '0;
+    logic [63:0] mbist_wdata = '0;
+    logic [63:0] mbist_wmask = '0;
+    logic        mbist_men = 1'b0;
+    logic        mbist_wen = 1'b0;
+    logic        mbist_ren = 1'b0;
+    wire  [63:0] mbist_rdata;
+
+    logic        scan_en = 1'b0;
+    logic        scan_mode = 1'b0;
+    logic [7:0]  scan_in = '0;
+    wire  [7:0]  scan_out;
+
+    mangaba_dfe dut (
+        .clk             (clk),
+        .rst_n           (rst_n),
+        .in_valid        (in_valid),
+        .in_symbol       (in_symbol),
+        .in_seg_sync     (in_seg_sync),
+        .in_group_start  (in_group_start),
+        .out_valid       (out_valid),
+        .out_soft        (out_soft),
+        .out_decision    (out_decision),
+        .out_seg_sync    (out_seg_sync),
+        .out_group_start (out_group_start),
+        .out_training    (out_training),
+        .pclk            (pclk),
+        .presetn         (presetn),
+        .psel            (psel),
+        .penable         (penable),
+        .pwrite          (pwrite),
+        .paddr           (paddr),
+        .pwdata          (pwdata),
+        .prdata          (prdata),
+        .pready          (pready),
+        .pslverr         (pslverr),
+        .mbist_en        (mbist_en),
+        .mbist_select    (mbist_select),
+        .mbist_addr      (mbist_addr),
+        .mbist_wdata     (mbist_wdata),
+        .mbist_wmask     (mbist_wmask),
+        .mbist_men       (mbist_men),
+        .mbist_wen       (mbist_wen),
+        .mbist_ren       (mbist_ren),
+        .mbist_rdata     (mbist_rdata),
+        .scan_en         (scan_en),
+        .scan_mode       (scan_mode),
+        .scan_in         (scan_in),
+        .scan_out        (scan_out)
+    );
+
+    // Failure reporting
+    int error_count = 0;
+
+    function automatic void fail(string message);
+        error_count++;
+        if (error_count <= 20)
+            $display("BENCH FAIL %t: %s", $realtime, message);
+        if (error_count == 20)
+            $display("tb: further failures are counted, not printed");
+    endfunction
+
+    // Cycle count
+    int cycle = 0;
+    bit checks_on = 1'b0;
+
+    always @(posedge clk) cycle <= cycle + 1;
+
+    // Case data
+    logic [31:0] case_params    [0:15];
+    logic [43:0] case_registers [0:63];
+    logic [63:0] case_table     [0:511];
+    logic [19:0] case_input     [0:MAX_SYMBOLS-1];
+    logic [15:0] case_expected  [0:MAX_SYMBOLS-1];
+
+    string case_name = "";
+    int    case_seg_length;
+    int    case_inputs;
+    int    case_outputs;
+    int    case_table_words;
+    int    case_register_writes;
+    int    case_track_step;
+    logic [31:0] case_seq_count;
+    logic [31:0] case_status;
+
+    // Comparison state of the running datapath
+    bit datapath_run = 1'b0;
+    bit compare_on = 1'b0;
+    int compare_stop_cycle = 0;
+    bit compare_stopping = 1'b0;
+    int fill_symbols = 0;
+    int accepted_count = 0;
+    int accepted_cycle [0:MAX_SYMBOLS-1];
+    int last_accepted = 0;
+    bit any_accepted = 1'b0;
+    int out_count = 0;
+    int mismatch_count = 0;
+    int first_out_cycle = 0;
+    int last_out_cycle = 0;
+    bit any_output = 1'b0;
+    int previous_out_cycle = 0;
+    bit any_previous_out = 1'b0;
+
+    // Slicer error seen at the pins
+    longint error_square_sum = 0;
+    int     error_count_outputs = 0;
+    int     last_error [0:1];
+
+    function automatic int slicer_error(input logic [9:0] soft_value, input logic [2:0] decision);
+        return int'($signed(soft_value)) - 16 * (2 * int'(decision) - 7);
+    endfunction
+
+    // Symbol input and output checks
+    always @(posedge clk) begin
+        logic [15:0] got;
+        int index;
+        int slot_error;
+
+        if (checks_on) begin
+            if ($isunknown(out_valid))
+                fail("out_valid is unknown");
+            if (!rst_n && out_valid)
+                fail("out_valid high during the core reset");
+        end
+
+        if (compare_stopping && cycle > compare_stop_cycle) begin
+            compare_on = 1'b0;
+            compare_stopping = 1'b0;
+        end
+
+        if (in_valid && datapath_run) begin
+            if (!any_accepted || cycle - last_accepted >= SLOT_CYCLES) begin
+                accepted_cycle[accepted_count] = cycle;
+                accepted_count++;
+                last_accepted = cycle;
+                any_accepted = 1'b1;
+            end
+        end
+
+        if (out_valid === 1'b1 && rst_n) begin
+            if (any_previous_out && cycle - previous_out_cycle < SLOT_CYCLES)
+                fail($sformatf("out_valid %0d cycles after the previous one", cycle - previous_out_cycle));
+            previous_out_cycle = cycle;
+            any_previous_out = 1'b1;
+            if ($isunknown({out_soft, out_decision, out_seg_sync, out_group_start, out_training}))
+                fail("output symbol has unknown bits");
+
+            if (!compare_on) begin
+                fail("out_valid while no output is expected");
+            end else if (out_count >= case_outputs) begin
+                fail($sformatf("case %s: extra output after %0d expected", case_name, case_outputs));
+            end else begin
+                got = {out_training, out_group_start, out_seg_sync, out_decision, out_soft};
+                if (got !== case_expected[out_count]) begin
+                    mismatch_count++;
+                    if (mismatch_count <= 5)
+                        fail($sformatf("case %s output %0d (cycle %0d): expected soft %0d decision %0d flags %03b, got soft %0d decision %0d flags %03b",
+                                       case_name, out_count, cycle,
+                                       $signed(case_expected[out_count][9:0]), case_expected[out_count][12:10],
+                                       case_expected[out_count][15:13],
+                                       $signed(got[9:0]), got[12:10], got[15:13]));
+                    else
+                        error_count++;
+                end
+                index = out_count + fill_symbols;
+                if (index >= accepted_count)
+                    fail($sformatf("case %s output %0d came before accepted symbol %0d", case_name, out_count, index));
+                else if (cycle != accepted_cycle[index] + PIPELINE_CYCLES)
+                    fail($sformatf("case %s output %0d: %0d cycles after symbol %0d, expected %0d",
+                                   case_name, out_count, cycle - accepted_cycle[index], index, PIPELINE_CYCLES));
+                if (!any_output)
+                    first_out_cycle = cycle;
+                any_output = 1'b1;
+                last_out_cycle = cycle;
+
+                slot_error = slicer_error(out_soft, out_decision);
+                error_square_sum += longint'(slot_error * slot_error);
+                error_count_outputs++;
+                last_error[1] = last_error[0];
+                last_error[0] = slot_error;
+            end
+            out_count++;
+        end
+    end
+
+    // APB protocol checks
+    always @(posedge pclk) begin
+        if (checks_on) begin
+            if ($isunknown(pready) || $isunknown(pslverr))
+                fail("pready or pslverr is unknown");
+            if (pready && !(psel && penable))
+                fail("pready high outside an access phase");
+            if (pslverr && !pready)
+                fail("pslverr high without pready");
+            if (pready && pslverr && prdata != 32'd0)
+                fail($sformatf("prdata 0x%08h with pslverr, expected 0", prdata));
+        end
+    end
+
+    // Drive inputs on the falling edge, so that no input changes at a sampling edge
+    task automatic clk_step();
+        @(negedge clk);
+    endtask
+
+    task automatic pclk_step();
+        @(negedge pclk);
+    endtask
+
+    // APB master
+    logic [31:0] apb_rdata;
+    bit          apb_error;
+    int          apb_waits;
+    bit          apb_aborted;
+
+    task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
+        apb_rdata = '0;
+        apb_error = 1'b0;
+        apb_waits = 0;
+        apb_aborted = 1'b0;
+
+        // Setup phase
+        pclk_step();
+        psel = 1'b1;
+        penable = 1'b0;
+        pwrite = write;
+        paddr = address;
+        pwdata = data;
+        @(posedge pclk);
+        pclk_step();
+        penable = 1'b1;
+
+        // Access phase until pready
+        forever begin
+            @(posedge pclk);
+            if (pready === 1'b1) begin
+                apb_rdata = prdata;
+                apb_error = pslverr;
+                if (!write && !pslverr && $isunknown(prdata))
+                    fail($sformatf("read of 0x%03h returned unknown bits", address));
+                break;
+            end
+            apb_waits++;
+            if (apb_waits >= APB_TIMEOUT) begin
+                fail($sformatf("APB %s of 0x%03h timed out", write ? "write" : "read", address));
+                apb_aborted = 1'b1;
+                break;
+            end
+        end
+        pclk_step();
+        psel = 1'b0;
+        penable = 1'b0;
+    endtask
+
+    task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
+        apb_transfer(1'b1, address, data);
+        if (apb_aborted)
+            fail($sformatf("write of 0x%03h aborted", address));
+        else if (apb_error)
+            fail($sformatf("write 0x%08h to 0x%03h ended with pslverr", data, address));
+        else if (apb_waits > APB_MAX_WAITS)
+            fail($sformatf("write of 0x%03h took %0d wait cycles", address, apb_waits));
+    endtask
+
+    task automatic apb_write_error(input logic [11:0] address, input logic [31:0] data);
+        apb_transfer(1'b1, address, data);
+        if (apb_aborted)
+            fail($sformatf("write of 0x%03h aborted", address));
+        else if (!apb_error)
+            fail($sformatf("write 0x%08h to 0x%03h ended without pslverr", data, address));
+    endtask
+
+    task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
+        apb_transfer(1'b0, address, 32'd0);
+        data = apb_rdata;
+        if (apb_aborted)
+            fail($sformatf("read of 0x%03h aborted", address));
+        else if (apb_error)
+            fail($sformatf("read of 0x%03h ended with pslverr", address));
+        else if (apb_waits > APB_MAX_WAITS)
+            fail($sformatf("read of 0x%03h took %0d wait cycles", address, apb_waits));
+    endtask
+
+    task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
+        logic [31:0] data;
+        apb_read(address, data);
+        if (!apb_error && !apb_aborted && data !== expected)
+            fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
+    endtask
+
+    // Datapath control
+    int seg_length_register = 832;
+
+    task automatic start_compare();
+        compare_on = 1'b1;
+        compare_stopping = 1'b0;
+        fill_symbols = 24 * seg_length_register;
+        accepted_count = 0;
+        any_accepted = 1'b0;
+        out_count = 0;
+        mismatch_count = 0;
+        any_output = 1'b0;
+        error_square_sum = 0;
+        error_count_outputs = 0;
+        last_error = '{0, 0};
+    endtask
+
+    task automatic start_datapath();
+        apb_write(ADDR_CTRL, 32'd2);
+        apb_write(ADDR_CTRL, 32'd3);
+        start_compare();
+        datapath_run = 1'b1;
+        repeat (20) clk_step();
+    endtask
+
+    task automatic stop_datapath();
+        repeat (PIPELINE_CYCLES + 4) clk_step();
+        datapath_run = 1'b0;
+        apb_write(ADDR_CTRL, 32'd2);
+        compare_on = 1'b0;
+    endtask
+
+    // Assert both resets after time 0, so that the asynchronous resets see an edge
+    task automatic initial_reset();
+        #0.1;
+        rst_n = 1'b0;
+        presetn = 1'b0;
+        repeat (5) pclk_step();
+        #1.7;
+        rst_n = 1'b1;
+        #2.9;
+        presetn = 1'b1;
+        repeat (4) pclk_step();
+        checks_on = 1'b1;
+        repeat (12) pclk_step();
+    endtask
+
+    // Wait until a core reset has crossed and the APB side answers again
+    task automatic wait_core_up();
+        repeat (14) pclk_step();
+    endtask
+
+    // Case loading
+    task automatic load_case(input string name);
+        string folder;
+        folder = {case_root, "/", name, "/"};
+        case_name = name;
+        case_params[1] = 'x;
+        $readmemh({folder, "params.hex"}, case_params);
+        if ($isunknown(case_params[1])) begin
+            fail($sformatf("case %s: no params.hex in %s", name, folder));
+            $fatal(1, "case %s missing", name);
+        end
+        case_seg_length      = case_params[0];
+        case_inputs          = case_params[2];
+        case_outputs         = case_params[3];
+        case_table_words     = case_params[4];
+        case_register_writes = case_params[5];
+        case_seq_count       = case_params[6];
+        case_status          = case_params[7];
+        if (case_params[1] != DUT_FB_TAPS)
+            fail($sformatf("case %s is for FB_TAPS %0d, the design has %0d", name, case_params[1], DUT_FB_TAPS));
+        if (case_inputs > MAX_SYMBOLS || case_outputs > MAX_SYMBOLS || case_table_words > 512 || case_register_writes > 64) begin
+            fail($sformatf("case %s is larger than the bench holds", name));
+            $fatal(1, "case %s too large", name);
+        end
+        case_input[case_inputs - 1] = 'x;
+        case_expected[case_outputs - 1] = 'x;
+        $readmemh({folder, "input.hex"}, case_input);
+        $readmemh({folder, "expected.hex"}, case_expected);
+        if (case_table_words > 0)
+            $readmemh({folder, "table.hex"}, case_table);
+        if (case_register_writes > 0)
+            $readmemh({folder, "registers.hex"}, case_registers);
+        if ($isunknown(case_input[case_inputs - 1]) || $isunknown(case_expected[case_outputs - 1]))
+            fail($sformatf("case %s: input.hex or expected.hex is shorter than params.hex says", name));
+
+        // The case's tracking step, 0 where it writes none
+        case_track_step = 0;
+        for (int i = 0; i < case_register_writes; i++)
+            if (case_registers[i][43:32] == ADDR_TRACK_STEP)
+                case_track_step = case_registers[i][31:0];
+        $display("tb: case %s, seg_length %0d, %0d symbols, %0d outputs, %0d table words, TRACK_STEP %0d",
+                 name, case_seg_length, case_inputs, case_outputs, case_table_words, case_track_step);
+    endtask
+
+    task automatic write_case_registers(input bit skip_track_step);
+        for (int i = 0; i < case_register_writes; i++) begin
+            if (skip_track_step && case_registers[i][43:32] == ADDR_TRACK_STEP)
+                continue;
+            apb_write(case_registers[i][43:32], case_registers[i][31:0]);
+            if (case_registers[i][43:32] == ADDR_SEG_LENGTH)
+                seg_length_register = case_registers[i][31:0];
+        end
+    endtask
+
+    task automatic write_case_table();
+        apb_write(ADDR_TABLE_ADDR, 32'd0);
+        for (int i = 0; i < case_table_words; i++) begin
+            apb_write(ADDR_TABLE_DATA_LO, case_table[i][31:0]);
+            apb_write(ADDR_TABLE_DATA_HI, case_table[i][63:32]);
+        end
+    endtask
+
+    task automatic setup_case(input bit skip_track_step);
+        write_case_registers(skip_track_step);
+        if (seg_length_register != case_seg_length)
+            fail($sformatf("case %s: SEG_LENGTH %0d differs from the case's %0d", case_name, seg_length_register, case_seg_length));
+        apb_expect(ADDR_TRACK_STEP, case_track_step, {"case ", case_name, " TRACK_STEP before the start"});
+        write_case_table();
+        apb_write(ADDR_STATUS, 32'd3);
+        start_datapath();
+    endtask
+
+    // Symbol driver
+    bit traffic_abort = 1'b0;
+
+    task automatic drive_symbols(input int first, input int last);
+        int spacing;
+        clk_step();
+        for (int i = first; i < last && i < case_inputs; i++) begin
+            if (traffic_abort)
+                break;
+            in_valid = 1'b1;
+            in_symbol = case_input[i][9:0];
+            in_seg_sync = case_input[i][10];
+            in_group_start = case_input[i][11];
+            spacing = case_input[i][19:12];
+            if (spacing < 1)
+                spacing = SLOT_CYCLES;
+            clk_step();
+            in_valid = 1'b0;
+            in_seg_sync = 1'b0;
+            in_group_start = 1'b0;
+            repeat (spacing - 1) clk_step();
+        end
+    endtask
+
+    task automatic wait_outputs(input int count);
+        int idle;
+        idle = 0;
+        while (out_count < count && idle < 64) begin
+            clk_step();
+            idle++;
+        end
+        if (out_count < count)
+            fail($sformatf("case %s: %0d outputs came, %0d expected", case_name, out_count, count));
+        repeat (40) clk_step();
+    endtask
+
+    real mean_square_error;
+
+    task automatic finish_case();
+        logic [31:0] data;
+        wait_outputs(case_outputs);
+        apb_expect(ADDR_SEQ_COUNT, case_seq_count, {"case ", case_name, " SEQ_COUNT"});
+        apb_read(ADDR_STATUS, data);
+        if (data[1:0] !== case_status[1:0])
+            fail($sformatf("case %s: STATUS errors %02b, expected %02b", case_name, data[1:0], case_status[1:0]));
+        if (data[2] !== (case_outputs > 0))
+            fail($sformatf("case %s: STATUS.filled is %0d", case_name, data[2]));
+        mean_square_error = (error_count_outputs > 0) ? real'(error_square_sum) / real'(error_count_outputs) : 0.0;
+        $display("tb: case %s, %0d outputs compared, %0d mismatches, mean squared slicer error %0.4f",
+                 case_name, out_count, mismatch_count, mean_square_error);
+    endtask
+
+    task automatic run_case(input string name);
+        load_case(name);
+        setup_case(1'b0);
+        drive_symbols(0, case_inputs);
+        finish_case();
+        stop_datapath();
+    endtask
+
+    // Case properties that a run relies on
+    task automatic expect_tracking(input int low, input int high);
+        if (case_track_step < low || case_track_step > high)
+            fail($sformatf("case %s: TRACK_STEP %0d, the run needs %0d to %0d", case_name, case_track_step, low, high));
+    endtask
+
+    function automatic int spacing_of(input int index);
+        return (case_input[index][19:12] < 1) ? SLOT_CYCLES : int'(case_input[index][19:12]);
+    endfunction
+
+    // Count the spacings in [low, high] before symbols that give an output
+    function automatic int spacings_in(input int low, input int high);
+        int count;
+        count = 0;
+        for (int i = 24 * case_seg_length; i + 1 < case_inputs; i++)
+            if (spacing_of(i) >= low && spacing_of(i) <= high)
+                count++;
+        return count;
+    endfunction
+
+    task automatic expect_spacing(input int low, input int high, input int minimum, input string what);
+        int count;
+        count = spacings_in(low, high);
+        $display("tb: case %s, %0d output slots %0d to %0d cycles after the previous one (%s)", case_name, count, low, high, what);
+        if (count < minimum)
+            fail($sformatf("case %s: %0d spacings of %0d to %0d cycles after the fill, the run needs %0d (%s)",
+                           case_name, count, low, high, minimum, what));
+    endtask
+
+    // Brackets of the case, from the table headers and the group starts of the input
+    int bracket_loads;
+    int bracket_adds;
+    int chain_length;
+
+    task automatic find_brackets();
+        int header_segment [0:63];
+        int header_first [0:63];
+        int headers;
+        int address;
+        int count;
+        int group_first;
+        int group_next;
+        int length;
+        int load;
+
+        headers = 0;
+        address = 0;
+        while (address < case_table_words && headers < 64) begin
+            count = case_table[address][31:18];
+            if (count == 0)
+                break;
+            header_segment[headers] = case_table[address][7:0];
+            header_first[headers] = case_table[address][17:8];
+            headers++;
+            address += 1 + (count + 20) / 21;
+        end
+
+        bracket_loads = 0;
+        bracket_adds = 0;
+        chain_length = 0;
+        for (int start = 0; start < case_inputs; start++) begin
+            if (!case_input[start][11])
+                continue;
+            group_next = case_inputs;
+            for (int i = start + 1; i < case_inputs; i++)
+                if (case_input[i][11]) begin
+                    group_next = i;
+                    break;
+                end
+            group_first = start;
+            length = 0;
+            for (int k = 0; k + 1 < headers; k++) begin
+                if (header_segment[k + 1] != header_segment[k] + 16
+                    || group_first + header_segment[k + 1] * case_seg_length + header_first[k + 1] >= group_next) begin
+                    length = 0;
+                    continue;
+                end
+                load = group_first + header_segment[k] * case_seg_length;
+                length++;
+                if (length > chain_length && load + 17 * case_seg_length <= case_outputs)
+                    chain_length = length;
+                if (load + 1 < case_outputs)
+                    bracket_loads++;
+                for (int segment = 1; segment <= 16; segment++)
+                    if (load + segment * case_seg_length + 1 < case_outputs)
+                        bracket_adds++;
+            end
+        end
+        $display("tb: case %s, %0d sequences a group, %0d bracket loads and %0d adds among the compared outputs, longest chain %0d brackets",
+                 case_name, headers, bracket_loads, bracket_adds, chain_length);
+        if (case_seq_count[31:16] != 0)
+            fail($sformatf("case %s loses %0d sequences, so its brackets are not those of the table", case_name, case_seq_count[31:16]));
+    endtask
+
+    // Runs of one case with tracking on
+    task automatic run_tracking_case(input string name);
+        load_case(name);
+        expect_tracking(TRACK_STEP_MIN, TRACK_STEP_MAX);
+        setup_case(1'b0);
+        drive_symbols(0, case_inputs);
+        finish_case();
+        stop_datapath();
+    endtask
+
+    function automatic string case_for(input string name);
+        return (case_override != "") ? case_override : name;
+    endfunction
+
+    // base_cases: every base case and track_off, with tracking off
+
+    // Play in_service up to both brackets of its first group and the held taps after them, because
+    // the whole case of 160,044 symbols takes 1.44 million cycles. +symbols=N plays more of it.
+    int in_service_symbols = 50000;
+
+    task automatic run_base_case(input string name, input int symbols);
+        load_case(name);
+        expect_tracking(0, 0);
+        setup_case(1'b0);
+        if (symbols >= case_inputs) begin
+            drive_symbols(0, case_inputs);
+            finish_case();
+        end else begin
+            drive_symbols(0, symbols);
+            wait_outputs(symbols - fill_symbols);
+            $display("tb: case %s, first %0d of %0d symbols, %0d outputs compared, %0d mismatches",
+                     case_name, symbols, case_inputs, out_count, mismatch_count);
+        end
+        stop_datapath();
+    endtask
+
+    task automatic test_base_cases();
+        string names [0:9];
+        names = '{"short_preecho", "seg6", "seg1024", "in_service", "group_end_lost", "first_group",
+                  "flags_spacing", "directed/group_in_run", "directed/early_load", "track_off"};
+        apb_write(ADDR_TRACK_STEP, 32'd0);
+        foreach (names[i]) begin
+            // Restart with the last decision not at its start value, before a bracket that loads
+            // at once, so that a history left over from group_in_run shows in early_load's outputs
+            if (names[i] == "directed/early_load" && case_expected[case_outputs - 1][12:10] == 3'd0)
+                fail($sformatf("base_cases: case %s ends on decision code 0, so the restart cannot show a stale history", case_name));
+            run_base_case(names[i], (names[i] == "in_service") ? in_service_symbols : MAX_SYMBOLS);
+        end
+        $display("tb: %0d cases played with TRACK_STEP 0", $size(names));
+    endtask
+
+    // track_slots, track_gaps: the error line at every input spacing
+    task automatic test_track_spacing(input string name);
+        load_case(case_for(name));
+        expect_tracking(TRACK_STEP_MIN, TRACK_STEP_MAX);
+        case (name)
+            "track_slots9": begin
+                expect_spacing(SLOT_CYCLES, SLOT_CYCLES, case_outputs - 1, "every slot 9 cycles apart");
+            end
+            "track_slots10": begin
+                expect_spacing(10, 10, case_outputs - 1, "every slot 10 cycles apart");
+            end
+            default: begin
+                expect_spacing(SLOT_CYCLES, EARLY_ERROR_SPACING - 1, 100, "previous error enters the line during the slot");
+                expect_spacing(EARLY_ERROR_SPACING - 1, EARLY_ERROR_SPACING - 1, 10, "previous error enters the line in cycle 0");
+                expect_spacing(EARLY_ERROR_SPACING, EARLY_ERROR_SPACING, 10, "previous error enters the line one cycle before the slot");
+                expect_spacing(EARLY_ERROR_SPACING, 255, 100, "previous error enters the line before the slot");
+                expect_spacing(64, 255, 10, "long gaps");
+            end
+        endcase
+        setup_case(1'b0);
+        drive_symbols(0, case_inputs);
+        finish_case();
+        stop_datapath();
+    endtask
+
+    // track_halves: nudges beside loads and adds of both interpolator halves
+    task automatic test_track_halves();
+        load_case(case_for("track_halves"));
+        expect_tracking(TRACK_STEP_MIN, TRACK_STEP_MAX);
+        find_brackets();
+        if (bracket_loads < 1 || bracket_adds < 16)
+            fail($sformatf("case %s: %0d loads and %0d adds, the run needs a whole bracket", case_name, bracket_loads, bracket_adds));
+
+        // Slot 0 of a segment writes lanes 0 to 7 from the interpolator and nudges lanes 8 to 15,
+        // slot 1 the other way round. Feedback lanes 8 to 11 hold b_37 to b_72.
+        if (DUT_FB_TAPS <= 36)
+            fail("track_halves: FB_TAPS leaves the second half without a lane");
+        setup_case(1'b0);
+        drive_symbols(0, case_inputs);
+        finish_case();
+        stop_datapath();
+    endtask
+
+    // track_chain: three chained brackets of one group
+    task automatic test_track_chain();
+        load_case(case_for("track_chain"));
+        expect_tracking(TRACK_STEP_MIN, TRACK_STEP_MAX);
+        find_brackets();
+        if (chain_length < 3)
+            fail($sformatf("case %s: longest chain of brackets in one group is %0d, the run needs 3", case_name, chain_length));
+        setup_case(1'b0);
+        drive_symbols(0, case_inputs);
+        finish_case();
+        stop_datapath();
+    endtask
+
+    // track_register: reset value, legal and illegal writes, a write while running
+    task automatic track_step_refused(input logic [31:0] value, input logic [31:0] current);
+        apb_write_error(ADDR_TRACK_STEP, value);
+        apb_expect(ADDR_TRACK_STEP, current, $sformatf("track_register: TRACK_STEP after refused 0x%08h", value));
+    endtask
+
+    // Run a case with the other case's TRACK_STEP written while it runs, and return that value
+    task automatic run_with_write(input string name, input int written);
+        load_case(name);
+        setup_case(1'b0);
+        fork
+            drive_symbols(0, case_inputs);
+            begin
+                while (out_count < 100)
+                    clk_step();
+                apb_write(ADDR_TRACK_STEP, written);
+                apb_expect(ADDR_TRACK_STEP, written, "track_register: TRACK_STEP read back while running");
+                track_step_refused(32'd3, written);
+                $display("tb: TRACK_STEP %0d written after %0d outputs of case %s, which runs with %0d",
+                         written, out_count, case_name, case_track_step);
+            end
+        join
+        finish_case();
+        stop_datapath();
+    endtask
+
+    // Restart a case without its TRACK_STEP write, so that the value left in the register is used
+    task automatic restart_without_write(input string name);
+        logic [31:0] data;
+        load_case(name);
+        apb_read(ADDR_TRACK_STEP, data);
+        if (data != case_track_step)
+            fail($sformatf("track_register: TRACK_STEP %0d before the restart, case %s needs %0d", data, name, case_track_step));
+        setup_case(1'b1);
+        drive_symbols(0, case_inputs);
+        finish_case();
+        stop_datapath();
+    endtask
+
+    task automatic test_track_register();
+        int off_step;
+        int on_step;
+
+        // Reset value and read-back
+        apb_expect(ADDR_TRACK_STEP, 32'd0, "track_register: TRACK_STEP after reset");
+        for (int value = TRACK_STEP_MIN; value <= TRACK_STEP_MAX; value++) begin
+            apb_write(ADDR_TRACK_STEP, value);
+            apb_expect(ADDR_TRACK_STEP, value, "track_register: TRACK_STEP read back");
+        end
+        apb_write(ADDR_TRACK_STEP, 32'd0);
+        apb_expect(ADDR_TRACK_STEP, 32'd0, "track_register: TRACK_STEP written 0");
+
+        // Illegal values leave the register as it was
+        for (int value = 1; value < TRACK_STEP_MIN; value++)
+            track_step_refused(value, 32'd0);
+        apb_write(ADDR_TRACK_STEP, 32'd7);
+        for (int value = TRACK_STEP_MAX + 1; value < 16; value++)
+            track_step_refused(value, 32'd7);
+        track_step_refused(32'h16, 32'd7);
+        track_step_refused(32'h10, 32'd7);
+        track_step_refused(32'h8000_0008, 32'd7);
+        track_step_refused(32'hFFFF_FFFF, 32'd7);
+
+        // A core reset returns the reset value
+        #(clk_period * 0.37);
+        rst_n = 1'b0;
+        #(clk_period * 3.0);
+        rst_n = 1'b1;
+        seg_length_register = 832;
+        wait_core_up();
+        apb_expect(ADDR_TRACK_STEP, 32'd0, "track_register: TRACK_STEP after a core reset");
+
+        // The two cases share input and table and differ in TRACK_STEP
+        load_case("track_slots9");
+        on_step = case_track_step;
+        load_case("track_off");
+        off_step = case_track_step;
+        if (off_step != 0 || on_step < TRACK_STEP_MIN || on_step > TRACK_STEP_MAX)
+            fail($sformatf("track_register: cases give TRACK_STEP %0d and %0d, the run needs 0 and a legal step", off_step, on_step));
+
+        // Off, switched on while running, then restarted with tracking
+        run_with_write("track_off", on_step);
+        restart_without_write("track_slots9");
+
+        // On, switched off while running, then restarted without tracking
+        run_with_write("track_slots9", off_step);
+        restart_without_write("track_off");
+    endtask
+
+    // track_drift: one drifting channel with tracking off and on
+    logic [19:0] off_input [0:MAX_SYMBOLS-1];
+    logic [63:0] off_table [0:511];
+
+    task automatic test_track_drift();
+        longint off_sum;
+        int off_outputs;
+        real off_mean;
+        real on_mean;
+        real ratio;
+        int off_inputs;
+        int off_table_words;
+
+        load_case("track_drift_off");
+        expect_tracking(0, 0);
+        off_input = case_input;
+        off_table = case_table;
+        off_inputs = case_inputs;
+        off_table_words = case_table_words;
+        setup_case(1'b0);
+        drive_symbols(0, case_inputs);
+        finish_case();
+        stop_datapath();
+        off_sum = error_square_sum;
+        off_outputs = error_count_outputs;
+
+        load_case("track_drift_on");
+        expect_tracking(TRACK_STEP_MIN, TRACK_STEP_MAX);
+        if (case_inputs != off_inputs || case_table_words != off_table_words)
+            fail("track_drift: the two cases differ in length or table size");
+        for (int i = 0; i < case_inputs; i++)
+            if (case_input[i] !== off_input[i]) begin
+                fail($sformatf("track_drift: the two cases differ at input %0d", i));
+                break;
+            end
+        for (int i = 0; i < case_table_words; i++)
+            if (case_table[i] !== off_table[i]) begin
+                fail($sformatf("track_drift: the two cases differ at table word %0d", i));
+                break;
+            end
+        setup_case(1'b0);
+        drive_symbols(0, case_inputs);
+        finish_case();
+        stop_datapath();
+
+        if (off_outputs == 0 || error_count_outputs == 0 || off_sum == 0) begin
+            fail("track_drift: no slicer error to compare");
+        end else begin
+            off_mean = real'(off_sum) / real'(off_outputs);
+            on_mean = real'(error_square_sum) / real'(error_count_outputs);
+            ratio = on_mean / off_mean;
+            $display("tb: mean squared slicer error %0.4f with tracking off over %0d outputs, %0.4f with tracking on over %0d",
+                     off_mean, off_outputs, on_mean, error_count_outputs);
+            $display("FIGURE tracking_mse_off %0.4f", off_mean);
+            $display("FIGURE tracking_mse_on %0.4f", on_mean);
+            $display("FIGURE tracking_mse_ratio %0.4f", ratio);
+            if (!(ratio <= TRACKING_MSE_RATIO_MAX))
+                fail($sformatf("track_drift: tracking gives %0.4f times the squared error of no tracking, the limit is %0.2f",
+                               ratio, TRACKING_MSE_RATIO_MAX));
+        end
+    endtask
+
+    // track_pending: stop, core reset and BIST entry with nudges pending
+    //
+    // A nudge left pending across a restart would take its regressors from the cleared lines:
+    // samples 0, so no feedforward tap moves, and decision code 0 (16 * L = -112) for every
+    // feedback tap. Only a negative error large enough for a delta of 1 or more then takes the
+    // feedback taps from their start value 0 below 0, which changes the integer part that the sum
+    // uses from the restart's first outputs. The interruption is repeated until both pending
+    // errors are that large.
+    localparam int PENDING_ATTEMPTS = 8;
+    int pending_error_max = -1;
+
+    function automatic int pending_limit(input int step);
+        for (int power = 1; power <= 256; power *= 2)
+            if (power * 112 >= (1 << (step - 1)))
+                return -power;
+        return -512;
+    endfunction
+
+    task automatic wait_negative_errors(input int minimum_outputs);
+        int checked;
+        checked = out_count;
+        forever begin
+            clk_step();
+            if (out_count != checked && out_count >= minimum_outputs
+                && last_error[0] <= 2 * pending_error_max && last_error[1] <= 2 * pending_error_max)
+                break;
+            checked = out_count;
+            if (out_count >= case_outputs - 100) begin
+                fail($sformatf("track_pending: case %s has no two negative errors in a row after output %0d",
+                               case_name, minimum_outputs));
+                break;
+            end
+        end
+    endtask
+
+    task automatic interrupt(input string how);
+        case (how)
+            "stop": begin
+                datapath_run = 1'b0;
+                apb_write(ADDR_CTRL, 32'd2);
+                compare_stop_cycle = cycle;
+                compare_stopping = 1'b1;
+            end
+            "core_reset": begin
+                datapath_run = 1'b0;
+                compare_on = 1'b0;
+                #(clk_period * 0.37);
+                rst_n = 1'b0;
+                #(clk_period * 2.0);
+                rst_n = 1'b1;
+                seg_length_register = 832;
+            end
+            default: begin
+                datapath_run = 1'b0;
+                compare_stop_cycle = cycle + 8;
+                compare_stopping = 1'b1;
+                clk_step();
+                mbist_en = 1'b1;
+                repeat (24) clk_step();
+            end
+        endcase
+    endtask
+
+    task automatic recover(input string how);
+        logic [31:0] data;
+        case (how)
+            "core_reset": begin
+                wait_core_up();
+                apb_expect(ADDR_TRACK_STEP, 32'd0, "track_pending: TRACK_STEP after the core reset");
+            end
+            "bist": begin
+                apb_read(ADDR_STATUS, data);
+                if (data[4:3] !== 2'b11)
+                    fail($sformatf("track_pending: STATUS 0x%08h in BIST", data));
+                mbist_en = 1'b0;
+                repeat (16) clk_step();
+                apb_expect(ADDR_CTRL, 32'd0, "track_pending: CTRL after BIST");
+                apb_expect(ADDR_TRACK_STEP, case_track_step, "track_pending: TRACK_STEP after BIST");
+            end
+            default: ;
+        endcase
+    endtask
+
+    task automatic interrupt_and_restart(input string how);
+        bit sensitive;
+        sensitive = 1'b0;
+        for (int attempt = 0; attempt < PENDING_ATTEMPTS && !sensitive; attempt++) begin
+            setup_case(1'b0);
+            fork
+                drive_symbols(0, case_inputs);
+                begin
+                    wait_negative_errors(200 + 100 * attempt);
+                    interrupt(how);
+                    traffic_abort = 1'b1;
+                end
+            join
+            traffic_abort = 1'b0;
+            repeat (PIPELINE_CYCLES + 20) clk_step();
+
+            // The errors of the last two outputs before the interruption are the pending nudges
+            sensitive = last_error[0] <= pending_error_max && last_error[1] <= pending_error_max;
+            $display("tb: %s after %0d outputs, with errors %0d and %0d pending", how, out_count, last_error[1], last_error[0]);
+            recover(how);
+        end
+        if (!sensitive)
+            fail($sformatf("track_pending: no %s with two errors of %0d or less pending", how, pending_error_max));
+
+        // Restart the whole case, which must match from its first output
+        setup_case(1'b0);
+        drive_symbols(0, case_inputs);
+        finish_case();
+        stop_datapath();
+    endtask
+
+    task automatic test_track_pending();
+        string interruptions [0:2];
+        interruptions = '{"stop", "core_reset", "bist"};
+        load_case(case_for("track_slots9"));
+        expect_tracking(TRACK_STEP_MIN, TRACK_STEP_MAX);
+        pending_error_max = pending_limit(case_track_step);
+        $display("tb: an error of %0d or less at TRACK_STEP %0d moves a feedback tap from 0", pending_error_max, case_track_step);
+        foreach (interruptions[i])
+            interrupt_and_restart(interruptions[i]);
+    endtask
+
+    // track_workload: in-service stream with tracking on
+    task automatic test_track_workload();
+        real cycles_per_symbol;
+        load_case(case_for("track_workload"));
+        expect_tracking(TRACK_STEP_MIN, TRACK_STEP_MAX);
+        expect_spacing(SLOT_CYCLES, SLOT_CYCLES, case_outputs - 1, "one symbol per 9 cycles");
+        setup_case(1'b0);
+        drive_symbols(0, case_inputs);
+        finish_case();
+        stop_datapath();
+        if (out_count > 1) begin
+            cycles_per_symbol = real'(last_out_cycle - first_out_cycle) / real'(out_count - 1);
+            $display("tb: %0d outputs in %0d cycles", out_count, last_out_cycle - first_out_cycle);
+            $display("FIGURE cycles_per_symbol %0.3f", cycles_per_symbol);
+            if (cycles_per_symbol > 9.0)
+                fail($sformatf("track_workload: %0.3f cycles per symbol", cycles_per_symbol));
+        end else begin
+            fail("track_workload gave no outputs to measure");
+        end
+    endtask
+
+    // Watchdog, sized per run in clk cycles
+    int watchdog_cycles = 400000;
+
+    initial begin
+        #1;
+        void'($value$plusargs("symbols=%d", in_service_symbols));
+        case (test_name)
+            "base_cases":     watchdog_cycles = 800000 + 10 * in_service_symbols;
+            "track_register": watchdog_cycles = 200000;
+            "track_drift":    watchdog_cycles = 200000;
+            "track_pending":  watchdog_cycles = 200000;
+            "track_workload": watchdog_cycles = 400000;
+            default:          watchdog_cycles = 100000;
+        endcase
+        #(clk_period * watchdog_cycles);
+        $fatal(1, "watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles);
+    end
+
+    // Main
+    initial begin
+        $timeformat(-9, 1, " ns", 12);
+        #0.5;
+        $display("tb: run %s, clk %0.3f ns, pclk %0.3f ns", test_name, clk_period, pclk_period);
+        initial_reset();
+
+        case (test_name)
+            "base_cases":     test_base_cases();
+            "track_slots": begin
+                test_track_spacing("track_slots9");
+                test_track_spacing("track_slots10");
+            end
+            "track_gaps":     test_track_spacing("track_gaps");
+            "track_halves":   test_track_halves();
+            "track_chain":    test_track_chain();
+            "track_register": test_track_register();
+            "track_drift":    test_track_drift();
+            "track_step_limits": begin
+                load_case(case_for("track_step_min"));
+                expect_tracking(TRACK_STEP_MIN, TRACK_STEP_MIN);
+                run_case(case_name);
+                load_case(case_for("track_step_max"));
+                expect_tracking(TRACK_STEP_MAX, TRACK_STEP_MAX);
+                run_case(case_name);
+            end
+            "track_pending":  test_track_pending();
+            "track_saturate": run_tracking_case(case_for("track_saturate"));
+            "track_workload": test_track_workload();
+            default:          fail({"unknown run ", test_name});
+        endcase
+
+        repeat (20) clk_step();
+        if (error_count == 0) begin
+            $display("tb: run %s done at cycle %0d", test_name, cycle);
+            $display("BENCH PASS");
+            $finish;
+        end else begin
+            $fatal(1, "run %s: %0d failures", test_name, error_count);
+        end
+    end
+
+endmodule
diff -ruN a/tb/mangaba_dfe_tb.sv b/tb/mangaba_dfe_tb.sv
--- a/tb/mangaba_dfe_tb.sv
+++ b/tb/mangaba_dfe_tb.sv
@@ -991,10 +991,12 @@
         check_reset_values("table: after writes to read-only registers and bad addresses");
 
         // Plain read-write fields
-        apb_write(ADDR_TRACK_STEP, 32'd5);
-        apb_expect(ADDR_TRACK_STEP, 32'd5, "table: TRACK_STEP");
+        apb_write(ADDR_TRACK_STEP, 32'd6);
+        apb_expect(ADDR_TRACK_STEP, 32'd6, "table: TRACK_STEP");
         apb_write(ADDR_TRACK_STEP, 32'd10);
         apb_expect(ADDR_TRACK_STEP, 32'd10, "table: TRACK_STEP");
+        apb_write_error(ADDR_TRACK_STEP, 32'd5);
+        apb_expect(ADDR_TRACK_STEP, 32'd10, "table: TRACK_STEP after a refused 5");
         apb_write(ADDR_TABLE_ADDR, 32'h1FF);
         apb_expect(ADDR_TABLE_ADDR, 32'h1FF, "table: TABLE_ADDR");
 
@@ -1077,7 +1079,8 @@
         end
         $display("tb: table unchanged after a run");
 
-        // Run a case on a table loaded through the same registers
+        // Run a case on a table loaded through the same registers, with tracking off
+        apb_write(ADDR_TRACK_STEP, 32'd0);
         run_case("seg6");
     endtask
 
