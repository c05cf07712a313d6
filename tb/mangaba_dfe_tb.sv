// Mangaba-DFE top-level testbench

`timescale 1ns/1ps

module mangaba_dfe_tb;

    // Register map
    localparam logic [11:0] ADDR_ID            = 12'h000;
    localparam logic [11:0] ADDR_CTRL          = 12'h004;
    localparam logic [11:0] ADDR_STATUS        = 12'h008;
    localparam logic [11:0] ADDR_SEG_LENGTH    = 12'h00C;
    localparam logic [11:0] ADDR_TRAIN_STEP    = 12'h010;
    localparam logic [11:0] ADDR_TRACK_STEP    = 12'h014;
    localparam logic [11:0] ADDR_TABLE_ADDR    = 12'h018;
    localparam logic [11:0] ADDR_TABLE_DATA_LO = 12'h01C;
    localparam logic [11:0] ADDR_TABLE_DATA_HI = 12'h020;
    localparam logic [11:0] ADDR_SEQ_COUNT     = 12'h024;

    localparam logic [31:0] ID_VALUE   = 32'h4D44_4645;
    localparam logic [31:0] STATUS_RESET = 32'h0000_0010;

    // The top stands with its default parameter, which the cases name
    localparam int DUT_FB_TAPS = 72;

    localparam int PIPELINE_CYCLES = 16;
    localparam int SLOT_CYCLES     = 9;
    localparam int APB_TIMEOUT     = 32;
    localparam int APB_MAX_WAITS   = 14;
    // The interface gives no cycle count for an answer at once, so one wait state is accepted
    localparam int ERROR_MAX_WAITS = 1;
    localparam int BIST_READ_DELAY = 4;
    localparam int BIST_FIRST      = 22;
    localparam int MAX_SYMBOLS     = 262144;

    // Clocks
    real clk_period  = 10.0;
    real pclk_period = 20.0;
    logic clk  = 1'b0;
    logic pclk = 1'b0;

    string test_name = "workload";
    string case_root = "tests/cases";

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("cases=%s", case_root));
        void'($value$plusargs("period_ns=%f", clk_period));
        forever #(clk_period / 2.0) clk = ~clk;
    end

    // Put the pclk edges on falling clk edges, half a core cycle from the core's sampling edge
    initial begin
        #(pclk_period / 2.0);
        forever begin
            pclk = ~pclk;
            #(pclk_period / 2.0);
        end
    end

    // Pins
    logic        rst_n;
    logic        presetn;

    logic        in_valid = 1'b0;
    logic [9:0]  in_symbol = '0;
    logic        in_seg_sync = 1'b0;
    logic        in_group_start = 1'b0;

    wire         out_valid;
    wire  [9:0]  out_soft;
    wire  [2:0]  out_decision;
    wire         out_seg_sync;
    wire         out_group_start;
    wire         out_training;

    logic        psel = 1'b0;
    logic        penable = 1'b0;
    logic        pwrite = 1'b0;
    logic [11:0] paddr = '0;
    logic [31:0] pwdata = '0;
    wire  [31:0] prdata;
    wire         pready;
    wire         pslverr;

    logic        mbist_en = 1'b0;
    logic [3:0]  mbist_select = '0;
    logic [9:0]  mbist_addr = '0;
    logic [63:0] mbist_wdata = '0;
    logic [63:0] mbist_wmask = '0;
    logic        mbist_men = 1'b0;
    logic        mbist_wen = 1'b0;
    logic        mbist_ren = 1'b0;
    wire  [63:0] mbist_rdata;

    logic        scan_en = 1'b0;
    logic        scan_mode = 1'b0;
    logic [7:0]  scan_in = '0;
    wire  [7:0]  scan_out;

    mangaba_dfe dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .in_valid        (in_valid),
        .in_symbol       (in_symbol),
        .in_seg_sync     (in_seg_sync),
        .in_group_start  (in_group_start),
        .out_valid       (out_valid),
        .out_soft        (out_soft),
        .out_decision    (out_decision),
        .out_seg_sync    (out_seg_sync),
        .out_group_start (out_group_start),
        .out_training    (out_training),
        .pclk            (pclk),
        .presetn         (presetn),
        .psel            (psel),
        .penable         (penable),
        .pwrite          (pwrite),
        .paddr           (paddr),
        .pwdata          (pwdata),
        .prdata          (prdata),
        .pready          (pready),
        .pslverr         (pslverr),
        .mbist_en        (mbist_en),
        .mbist_select    (mbist_select),
        .mbist_addr      (mbist_addr),
        .mbist_wdata     (mbist_wdata),
        .mbist_wmask     (mbist_wmask),
        .mbist_men       (mbist_men),
        .mbist_wen       (mbist_wen),
        .mbist_ren       (mbist_ren),
        .mbist_rdata     (mbist_rdata),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // Failure reporting
    int error_count = 0;

    function automatic void fail(string message);
        error_count++;
        if (error_count <= 20)
            $display("BENCH FAIL %t: %s", $realtime, message);
        if (error_count == 20)
            $display("tb: further failures are counted, not printed");
    endfunction

    // Cycle count and reset state
    int  cycle = 0;
    bit  checks_on = 1'b0;
    bit  apb_checks_on = 1'b0;
    int  apb_reset_events = 0;

    always @(posedge clk) cycle <= cycle + 1;
    always @(negedge presetn) apb_reset_events++;

    // Case data
    logic [31:0] case_params    [0:15];
    logic [43:0] case_registers [0:63];
    logic [63:0] case_table     [0:511];
    logic [19:0] case_input     [0:MAX_SYMBOLS-1];
    logic [15:0] case_expected  [0:MAX_SYMBOLS-1];

    string case_name = "";
    int    case_seg_length;
    int    case_inputs;
    int    case_outputs;
    int    case_table_words;
    int    case_register_writes;
    logic [31:0] case_seq_count;
    logic [31:0] case_status;

    // Comparison state of the running datapath
    bit datapath_run = 1'b0;
    bit compare_on = 1'b0;
    int compare_stop_cycle = 0;
    bit compare_stopping = 1'b0;
    int fill_symbols = 0;
    int accepted_count = 0;
    int accepted_cycle [0:MAX_SYMBOLS-1];
    logic [9:0] accepted_symbol [0:MAX_SYMBOLS-1];
    int last_accepted = 0;
    bit any_accepted = 1'b0;
    int out_count = 0;
    int mismatch_count = 0;
    int first_out_cycle = 0;
    int last_out_cycle = 0;
    bit any_output = 1'b0;
    int previous_out_cycle = 0;
    bit any_previous_out = 1'b0;

    // Symbol input and output checks
    always @(posedge clk) begin
        logic [15:0] got;
        int index;

        if (checks_on) begin
            if ($isunknown(out_valid))
                fail("out_valid is unknown");
            if ($isunknown(mbist_rdata))
                fail("mbist_rdata is unknown");
            if (!rst_n && out_valid)
                fail("out_valid high during the core reset");
            if (!rst_n && mbist_rdata != 64'd0)
                fail("mbist_rdata not 0 during the core reset");
        end

        if (compare_stopping && cycle > compare_stop_cycle) begin
            compare_on = 1'b0;
            compare_stopping = 1'b0;
        end

        if (in_valid && datapath_run) begin
            if (!any_accepted || cycle - last_accepted >= SLOT_CYCLES) begin
                accepted_cycle[accepted_count] = cycle;
                accepted_symbol[accepted_count] = in_symbol;
                accepted_count++;
                last_accepted = cycle;
                any_accepted = 1'b1;
            end
        end

        if (out_valid === 1'b1 && rst_n) begin
            if (any_previous_out && cycle - previous_out_cycle < SLOT_CYCLES)
                fail($sformatf("out_valid %0d cycles after the previous one", cycle - previous_out_cycle));
            previous_out_cycle = cycle;
            any_previous_out = 1'b1;
            if ($isunknown({out_soft, out_decision, out_seg_sync, out_group_start, out_training}))
                fail("output symbol has unknown bits");

            if (!compare_on) begin
                fail("out_valid while no output is expected");
            end else if (out_count >= case_outputs) begin
                fail($sformatf("case %s: extra output after %0d expected", case_name, case_outputs));
            end else begin
                got = {out_training, out_group_start, out_seg_sync, out_decision, out_soft};
                if (got !== case_expected[out_count]) begin
                    mismatch_count++;
                    if (mismatch_count <= 5)
                        fail($sformatf("case %s output %0d: expected soft %0d decision %0d flags %03b, got soft %0d decision %0d flags %03b",
                                       case_name, out_count,
                                       $signed(case_expected[out_count][9:0]), case_expected[out_count][12:10],
                                       case_expected[out_count][15:13],
                                       $signed(got[9:0]), got[12:10], got[15:13]));
                    else
                        error_count++;
                end
                index = out_count + fill_symbols;
                if (index >= accepted_count)
                    fail($sformatf("case %s output %0d came before accepted symbol %0d", case_name, out_count, index));
                else if (cycle != accepted_cycle[index] + PIPELINE_CYCLES)
                    fail($sformatf("case %s output %0d: %0d cycles after symbol %0d, expected %0d",
                                   case_name, out_count, cycle - accepted_cycle[index], index, PIPELINE_CYCLES));
                if (!any_output)
                    first_out_cycle = cycle;
                any_output = 1'b1;
                last_out_cycle = cycle;
            end
            out_count++;
            if (compare_on && out_count % 20000 == 0)
                $display("tb: case %s, %0d outputs checked", case_name, out_count);
        end
    end

    // APB protocol checks
    bit trace_apb = 1'b0;

    initial trace_apb = $test$plusargs("trace_apb");

    always @(posedge pclk) begin
        if (trace_apb && apb_checks_on)
            $display("tb: %t psel %b penable %b pwrite %b paddr %03h pready %b pslverr %b prdata %08h",
                     $realtime, psel, penable, pwrite, paddr, pready, pslverr, prdata);
        if (apb_checks_on) begin
            if ($isunknown(pready) || $isunknown(pslverr))
                fail("pready or pslverr is unknown");
            if (!presetn && (pready || pslverr))
                fail("pready or pslverr high during the APB reset");
            if (pready && !(psel && penable))
                fail("pready high outside an access phase");
            if (pslverr && !pready)
                fail("pslverr high without pready");
            if (pready && pslverr && prdata != 32'd0)
                fail($sformatf("prdata 0x%08h with pslverr, expected 0", prdata));
        end
    end

    // Drive inputs on the falling edge, so that no input changes at a sampling edge
    task automatic clk_step();
        @(negedge clk);
    endtask

    task automatic pclk_step();
        @(negedge pclk);
    endtask

    // APB master
    logic [31:0] apb_rdata;
    bit          apb_error;
    int          apb_waits;
    bit          apb_aborted;

    task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                input bit immediate);
        int events;

        events = apb_reset_events;
        apb_rdata = '0;
        apb_error = 1'b0;
        apb_waits = 0;
        apb_aborted = 1'b0;

        // Drive the setup phase now or at the next edge
        if (!immediate)
            pclk_step();
        psel = 1'b1;
        penable = 1'b0;
        pwrite = write;
        paddr = address;
        pwdata = data;
        @(posedge pclk);
        pclk_step();
        penable = 1'b1;

        // Wait for pready
        forever begin
            @(posedge pclk);
            if (apb_reset_events != events) begin
                apb_aborted = 1'b1;
                break;
            end
            if (pready === 1'b1) begin
                apb_rdata = prdata;
                apb_error = pslverr;
                if (!write && !pslverr && $isunknown(prdata))
                    fail($sformatf("read of 0x%03h returned unknown bits", address));
                break;
            end
            apb_waits++;
            if (apb_waits >= APB_TIMEOUT) begin
                fail($sformatf("APB %s of 0x%03h timed out", write ? "write" : "read", address));
                apb_aborted = 1'b1;
                break;
            end
        end
        pclk_step();
        psel = 1'b0;
        penable = 1'b0;
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
        apb_transfer(1'b1, address, data, 1'b0);
        if (apb_aborted)
            fail($sformatf("write of 0x%03h aborted", address));
        else if (apb_error)
            fail($sformatf("write 0x%08h to 0x%03h ended with pslverr", data, address));
        else if (apb_waits > APB_MAX_WAITS)
            fail($sformatf("write of 0x%03h took %0d wait cycles", address, apb_waits));
    endtask

    task automatic apb_write_error(input logic [11:0] address, input logic [31:0] data);
        apb_transfer(1'b1, address, data, 1'b0);
        if (apb_aborted)
            fail($sformatf("write of 0x%03h aborted", address));
        else if (!apb_error)
            fail($sformatf("write 0x%08h to 0x%03h ended without pslverr", data, address));
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
        apb_transfer(1'b0, address, 32'd0, 1'b0);
        data = apb_rdata;
        if (apb_aborted)
            fail($sformatf("read of 0x%03h aborted", address));
        else if (apb_error)
            fail($sformatf("read of 0x%03h ended with pslverr", address));
        else if (apb_waits > APB_MAX_WAITS)
            fail($sformatf("read of 0x%03h took %0d wait cycles", address, apb_waits));
    endtask

    task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
        logic [31:0] data;
        apb_read(address, data);
        if (!apb_error && !apb_aborted && data !== expected)
            fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
    endtask

    task automatic apb_read_error(input logic [11:0] address);
        apb_transfer(1'b0, address, 32'd0, 1'b0);
        if (apb_aborted)
            fail($sformatf("read of 0x%03h aborted", address));
        else if (!apb_error)
            fail($sformatf("read of 0x%03h ended without pslverr", address));
    endtask

    // Datapath control and register shadows
    int seg_length_register = 832;

    task automatic start_compare();
        compare_on = 1'b1;
        compare_stopping = 1'b0;
        fill_symbols = 24 * seg_length_register;
        accepted_count = 0;
        any_accepted = 1'b0;
        out_count = 0;
        mismatch_count = 0;
        any_output = 1'b0;
    endtask

    task automatic start_datapath();
        apb_write(ADDR_CTRL, 32'd2);
        apb_write(ADDR_CTRL, 32'd3);
        start_compare();
        datapath_run = 1'b1;
        repeat (20) clk_step();
    endtask

    task automatic stop_datapath();
        repeat (PIPELINE_CYCLES + 4) clk_step();
        datapath_run = 1'b0;
        apb_write(ADDR_CTRL, 32'd2);
        compare_on = 1'b0;
    endtask

    // Resets
    task automatic core_reset_pulse(input real width_ns);
        datapath_run = 1'b0;
        compare_on = 1'b0;
        compare_stopping = 1'b0;
        rst_n = 1'b0;
        #(width_ns);
        rst_n = 1'b1;
        seg_length_register = 832;
    endtask

    // Assert both resets after time 0, so that the asynchronous resets see an edge
    task automatic initial_reset();
        #0.1;
        rst_n = 1'b0;
        presetn = 1'b0;
        repeat (5) pclk_step();
        #1.7;
        rst_n = 1'b1;
        #2.9;
        presetn = 1'b1;
        repeat (4) pclk_step();
        checks_on = 1'b1;
        apb_checks_on = 1'b1;
        repeat (12) pclk_step();
    endtask

    // Case loading
    task automatic load_case(input string name);
        string folder;
        folder = {case_root, "/", name, "/"};
        case_name = name;
        $readmemh({folder, "params.hex"}, case_params);
        case_seg_length      = case_params[0];
        case_inputs          = case_params[2];
        case_outputs         = case_params[3];
        case_table_words     = case_params[4];
        case_register_writes = case_params[5];
        case_seq_count       = case_params[6];
        case_status          = case_params[7];
        if (case_params[1] != DUT_FB_TAPS)
            fail($sformatf("case %s is for FB_TAPS %0d, the design has %0d", name, case_params[1], DUT_FB_TAPS));
        if (case_inputs > MAX_SYMBOLS || case_outputs > MAX_SYMBOLS || case_table_words > 512 || case_register_writes > 64) begin
            fail($sformatf("case %s is larger than the bench holds", name));
            $finish;
        end
        $readmemh({folder, "input.hex"}, case_input);
        $readmemh({folder, "expected.hex"}, case_expected);
        $readmemh({folder, "table.hex"}, case_table);
        if (case_register_writes > 0)
            $readmemh({folder, "registers.hex"}, case_registers);
        $display("tb: case %s, seg_length %0d, %0d symbols, %0d outputs, %0d table words",
                 name, case_seg_length, case_inputs, case_outputs, case_table_words);
    endtask

    task automatic write_case_registers();
        for (int i = 0; i < case_register_writes; i++) begin
            apb_write(case_registers[i][43:32], case_registers[i][31:0]);
            if (case_registers[i][43:32] == ADDR_SEG_LENGTH)
                seg_length_register = case_registers[i][31:0];
        end
    endtask

    task automatic write_case_table();
        apb_write(ADDR_TABLE_ADDR, 32'd0);
        for (int i = 0; i < case_table_words; i++) begin
            apb_write(ADDR_TABLE_DATA_LO, case_table[i][31:0]);
            apb_write(ADDR_TABLE_DATA_HI, case_table[i][63:32]);
        end
    endtask

    task automatic check_case_table(input string what);
        logic [31:0] low;
        logic [31:0] high;
        apb_write(ADDR_TABLE_ADDR, 32'd0);
        for (int i = 0; i < case_table_words; i++) begin
            apb_read(ADDR_TABLE_DATA_LO, low);
            apb_read(ADDR_TABLE_DATA_HI, high);
            if ({high, low} !== case_table[i])
                fail($sformatf("%s: table word %0d reads 0x%016h, expected 0x%016h", what, i, {high, low}, case_table[i]));
        end
    endtask

    task automatic setup_case(input bit load_table);
        write_case_registers();
        if (seg_length_register != case_seg_length)
            fail($sformatf("case %s: SEG_LENGTH %0d differs from the case's %0d", case_name, seg_length_register, case_seg_length));
        if (load_table)
            write_case_table();
        apb_write(ADDR_STATUS, 32'd3);
        start_datapath();
    endtask

    // Symbol driver
    bit traffic_abort = 1'b0;
    int driven_count = 0;

    task automatic drive_symbols(input int first, input int last);
        int spacing;
        clk_step();
        for (int i = first; i < last && i < case_inputs; i++) begin
            if (traffic_abort)
                break;
            in_valid = 1'b1;
            in_symbol = case_input[i][9:0];
            in_seg_sync = case_input[i][10];
            in_group_start = case_input[i][11];
            spacing = case_input[i][19:12];
            if (spacing < 1)
                spacing = SLOT_CYCLES;
            clk_step();
            in_valid = 1'b0;
            in_seg_sync = 1'b0;
            in_group_start = 1'b0;
            driven_count = i + 1;
            repeat (spacing - 1) clk_step();
        end
    endtask

    task automatic wait_outputs(input int count);
        int idle;
        idle = 0;
        while (out_count < count && idle < 64) begin
            clk_step();
            idle++;
        end
        if (out_count < count)
            fail($sformatf("case %s: %0d outputs came, %0d expected", case_name, out_count, count));
        repeat (40) clk_step();
    endtask

    task automatic finish_case();
        logic [31:0] data;
        wait_outputs(case_outputs);
        apb_expect(ADDR_SEQ_COUNT, case_seq_count, {"case ", case_name, " SEQ_COUNT"});
        apb_read(ADDR_STATUS, data);
        if (data[1:0] !== case_status[1:0])
            fail($sformatf("case %s: STATUS errors %02b, expected %02b", case_name, data[1:0], case_status[1:0]));
        if (data[2] !== (case_outputs > 0))
            fail($sformatf("case %s: STATUS.filled is %0d", case_name, data[2]));
        if (data[4:3] !== 2'b00)
            fail($sformatf("case %s: STATUS 0x%08h shows BIST or an invalid table", case_name, data));
        $display("tb: case %s, %0d outputs compared, %0d mismatches", case_name, out_count, mismatch_count);
    endtask

    task automatic run_case(input string name);
        load_case(name);
        setup_case(1'b1);
        drive_symbols(0, case_inputs);
        finish_case();
        stop_datapath();
    endtask

    // Compare the outputs of the first symbols only, without the end-of-case registers
    task automatic run_case_prefix(input string name, input int symbols);
        load_case(name);
        if (symbols >= case_inputs) begin
            setup_case(1'b1);
            drive_symbols(0, case_inputs);
            finish_case();
        end else begin
            setup_case(1'b1);
            drive_symbols(0, symbols);
            wait_outputs(symbols - fill_symbols);
            $display("tb: case %s, first %0d of %0d symbols, %0d outputs compared, %0d mismatches",
                     name, symbols, case_inputs, out_count, mismatch_count);
        end
        stop_datapath();
    endtask

    // Register reset values
    task automatic check_reset_values(input string what);
        apb_expect(ADDR_ID, ID_VALUE, what);
        apb_expect(ADDR_CTRL, 32'd0, what);
        apb_expect(ADDR_STATUS, STATUS_RESET, what);
        apb_expect(ADDR_SEG_LENGTH, 32'd832, what);
        apb_expect(ADDR_TRAIN_STEP, 32'd11, what);
        apb_expect(ADDR_TRACK_STEP, 32'd0, what);
        apb_expect(ADDR_TABLE_ADDR, 32'd0, what);
        apb_expect(ADDR_SEQ_COUNT, 32'd0, what);
    endtask

    // Wait until a core reset has crossed and the APB side answers again
    task automatic wait_core_up();
        repeat (14) pclk_step();
    endtask

    // workload: in-service stream at one symbol per 9 cycles
    task automatic test_workload();
        real cycles_per_symbol;
        int symbols;

        // Run two groups by default, inside the time budget of the runs, or the whole case with +symbols
        symbols = 64000;
        void'($value$plusargs("symbols=%d", symbols));
        run_case_prefix("in_service", symbols);
        if (out_count > 1) begin
            cycles_per_symbol = real'(last_out_cycle - first_out_cycle) / real'(out_count - 1);
            $display("tb: %0d outputs in %0d cycles", out_count, last_out_cycle - first_out_cycle);
            $display("FIGURE cycles_per_symbol %0.3f", cycles_per_symbol);
        end else begin
            fail("workload gave no outputs to measure");
        end
    endtask

    // lost: group ends, lost sequences, the first group after the start and brackets next to them
    task automatic test_lost();
        run_case("group_end_lost");
        run_case("first_group");

        // Start a group while the previous group's last sequence is still in its run
        run_case("directed/group_in_run");

        // Restart with the last decision not at its start value, before a bracket that loads at once.
        // The feedback taps then weigh decision -1 from output 1 on, so a history left over from the
        // previous run shows in the outputs.
        if (case_expected[case_outputs - 1][12:10] == 3'd0)
            fail($sformatf("lost: case %s ends on decision code 0, so the restart cannot show a stale history", case_name));
        run_case("directed/early_load");

        // Estimates that close no bracket, and misplaced syncs before a group without errors
        run_case("step_in_use");
        run_case("sync_burst");

        // A run that ends after the next group's first sequence has begun: that sequence is lost,
        // and the next header takes effect two slots later, so the group's next sequence is trained
        run_case("directed/lost_after_run");
    endtask

    // core_reset: rst_n alone in mid-traffic, then a restart against the model
    task automatic core_reset_in_traffic(input real width_ns, input bit table_access);
        logic [31:0] data;
        bit error;

        if (out_count == 0)
            fail("core_reset: no output before the reset");
        $display("tb: core reset of %0.1f ns after %0d outputs", width_ns, out_count);

        // Reset between clock edges and start an access in the first cycle after it
        #(clk_period * 0.37);
        core_reset_pulse(width_ns);
        if (table_access) begin
            apb_transfer(1'b0, ADDR_TABLE_DATA_HI, 32'd0, 1'b1);
            error = apb_error;
            if (apb_aborted)
                fail("core_reset: access after the reset did not end");
            wait_core_up();
            apb_read(ADDR_TABLE_ADDR, data);
            if (data !== (error ? 32'd0 : 32'd1))
                fail($sformatf("core_reset: TABLE_ADDR %0d after a table read that ended with pslverr %0d", data, error));
            apb_write(ADDR_TABLE_ADDR, 32'd0);
        end else begin
            apb_transfer(1'b1, ADDR_TRACK_STEP, 32'd9, 1'b1);
            error = apb_error;
            if (apb_aborted)
                fail("core_reset: access after the reset did not end");
            wait_core_up();
            apb_expect(ADDR_TRACK_STEP, error ? 32'd0 : 32'd9, "core_reset: TRACK_STEP after the first access");
            apb_write(ADDR_TRACK_STEP, 32'd0);
        end
        check_reset_values("core_reset: after the reset");

        // Check that the table survived and restart without reloading it
        write_case_registers();
        check_case_table("core_reset: table after the reset");
        apb_write(ADDR_TABLE_ADDR, 32'd0);
        start_datapath();
    endtask

    task automatic test_core_reset();
        int fill;
        load_case("first_group");
        fill = 24 * case_seg_length;
        setup_case(1'b1);
        drive_symbols(0, fill + 300);
        core_reset_in_traffic(3.0, 1'b1);
        drive_symbols(0, fill + 600);
        core_reset_in_traffic(clk_period * 43.0, 1'b0);
        drive_symbols(0, fill + 800);
        wait_outputs(800);
        $display("tb: case %s, %0d outputs compared after the second restart, %0d mismatches", case_name, out_count, mismatch_count);
        stop_datapath();
    endtask

    // apb_reset: presetn alone during transfers while the core runs a case
    bit apb_traffic_done = 1'b0;

    task automatic apb_reset_during(input bit write, input logic [11:0] address, input logic [31:0] data,
                                    input real offset_ns, input real width_ns);
        fork
            apb_transfer(write, address, data, 1'b0);
            begin
                pclk_step();
                #(offset_ns);
                presetn = 1'b0;
                #(width_ns);
                presetn = 1'b1;
            end
        join
        if (!apb_aborted && apb_error)
            fail($sformatf("apb_reset: transfer of 0x%03h ended with pslverr", address));
    endtask

    task automatic apb_first_access_after_reset(input real width_ns, input logic [3:0] value, inout logic [3:0] track);
        pclk_step();
        #(pclk_period * 0.31);
        presetn = 1'b0;
        #(width_ns);
        presetn = 1'b1;
        apb_transfer(1'b1, ADDR_TRACK_STEP, {28'd0, value}, 1'b1);
        if (apb_aborted)
            fail("apb_reset: access in the first cycle after the reset did not end");
        if (!apb_error)
            track = value;
        apb_expect(ADDR_TRACK_STEP, {28'd0, track}, "apb_reset: TRACK_STEP after the first access");
    endtask

    task automatic apb_reset_sequence();
        logic [3:0] track;
        logic [31:0] data;

        track = 4'd0;
        apb_write(ADDR_TRACK_STEP, 32'd0);

        // Let the case reach mid-traffic
        while (out_count < 200)
            clk_step();

        for (int i = 0; i < 16; i++) begin
            logic [3:0] value;
            real offset;
            real width;
            value = 4'(i + 1);
            offset = 3.0 + 7.3 * i;
            width = (i % 2 == 0) ? 1.5 : pclk_period * 9.0;

            // Read or write with presetn asserted somewhere in it
            if (i % 3 == 0) begin
                apb_reset_during(1'b0, ADDR_ID, 32'd0, offset, width);
                if (!apb_aborted && apb_rdata !== ID_VALUE)
                    fail($sformatf("apb_reset: ID read 0x%08h", apb_rdata));
            end else begin
                apb_reset_during(1'b1, ADDR_TRACK_STEP, {28'd0, value}, offset, width);
                if (!apb_aborted)
                    track = value;
                // The core may finish a request that it had seen
                apb_read(ADDR_TRACK_STEP, data);
                if (data[3:0] !== track && data[3:0] !== value)
                    fail($sformatf("apb_reset: TRACK_STEP %0d after an interrupted write of %0d over %0d", data, value, track));
                track = data[3:0];
            end
            if (apb_aborted) begin
                repeat (2) pclk_step();
                if (pready || pslverr || prdata != 32'd0)
                    fail("apb_reset: slave not idle after the reset");
            end

            // Access in the first cycle after a reset with no transfer
            apb_first_access_after_reset((i % 2 == 0) ? pclk_period * 6.0 : 2.2, 4'(15 - i), track);
        end

        // The register block kept running with run set
        apb_expect(ADDR_CTRL, 32'd3, "apb_reset: CTRL after the APB resets");
        $display("tb: 16 APB resets done after %0d outputs", out_count);
        apb_traffic_done = 1'b1;
    endtask

    task automatic test_apb_reset();
        logic [31:0] table_low;
        logic [31:0] table_address;
        logic [31:0] high;
        bit error;

        load_case("first_group");
        setup_case(1'b1);
        fork
            drive_symbols(0, case_inputs);
            apb_reset_sequence();
        join
        if (!apb_traffic_done)
            fail("apb_reset: the resets did not finish within the case");
        finish_case();
        stop_datapath();

        // A table read in the first cycle after an APB reset is performed once or not at all
        for (int i = 0; i < 4; i++) begin
            apb_write(ADDR_TABLE_ADDR, 32'd10);
            apb_read(ADDR_TABLE_DATA_LO, table_low);
            pclk_step();
            #(pclk_period * 0.6);
            presetn = 1'b0;
            #((i % 2 == 0) ? 1.1 : pclk_period * 4.0);
            presetn = 1'b1;
            apb_transfer(1'b0, ADDR_TABLE_DATA_HI, 32'd0, 1'b1);
            error = apb_error;
            high = apb_rdata;
            if (apb_aborted)
                fail("apb_reset: table access after the reset did not end");
            if (!error && high !== case_table[10][63:32])
                fail($sformatf("apb_reset: table high half 0x%08h, expected 0x%08h", high, case_table[10][63:32]));
            apb_read(ADDR_TABLE_ADDR, table_address);
            if (table_address !== (error ? 32'd10 : 32'd11))
                fail($sformatf("apb_reset: TABLE_ADDR %0d after a table read that ended with pslverr %0d", table_address, error));
        end
        check_case_table("apb_reset: table after the resets");
    endtask

    // apb_core_reset: transfers during a core reset and a reset swept across a read
    task automatic test_apb_core_reset();
        logic [31:0] data;
        int errors_seen;
        int reads_seen;
        int writes_landed;
        int writes_lost;

        // Transfers while the core is held in reset
        rst_n = 1'b0;
        repeat (3) pclk_step();
        apb_transfer(1'b0, ADDR_ID, 32'd0, 1'b0);
        if (apb_aborted || !apb_error || apb_waits > ERROR_MAX_WAITS)
            fail($sformatf("apb_core_reset: ID read in core reset, pslverr %0d after %0d waits", apb_error, apb_waits));
        apb_transfer(1'b1, ADDR_SEG_LENGTH, 32'd100, 1'b0);
        if (apb_aborted || !apb_error || apb_waits > ERROR_MAX_WAITS)
            fail($sformatf("apb_core_reset: write in core reset, pslverr %0d after %0d waits", apb_error, apb_waits));
        apb_transfer(1'b1, ADDR_TABLE_DATA_LO, 32'h1234, 1'b0);
        if (apb_aborted || !apb_error || apb_waits > ERROR_MAX_WAITS)
            fail("apb_core_reset: table write in core reset did not end at once with pslverr");
        apb_transfer(1'b0, ADDR_STATUS, 32'd0, 1'b0);
        if (apb_aborted || !apb_error || apb_waits > ERROR_MAX_WAITS)
            fail("apb_core_reset: STATUS read in core reset did not end at once with pslverr");
        rst_n = 1'b1;
        wait_core_up();
        check_reset_values("apb_core_reset: after transfers in reset");

        // A core reset of one edge is seen by the APB side
        pclk_step();
        #(pclk_period * 0.5);
        rst_n = 1'b0;
        #0.8;
        rst_n = 1'b1;
        repeat (2) pclk_step();
        apb_transfer(1'b0, ADDR_ID, 32'd0, 1'b0);
        if (apb_aborted || !apb_error)
            fail("apb_core_reset: a read 2 cycles after a short core reset ended without pslverr");
        wait_core_up();

        // Sweep the reset across a read
        errors_seen = 0;
        reads_seen = 0;
        for (int i = 0; i < 96; i++) begin
            logic [11:0] address;
            logic [31:0] expected;
            real offset;
            address = (i % 2 == 0) ? ADDR_ID : ADDR_SEG_LENGTH;
            expected = (i % 2 == 0) ? ID_VALUE : 32'd682;
            if (i % 2 == 1)
                apb_write(ADDR_SEG_LENGTH, 32'd682);
            offset = 2.3 * i;
            fork
                apb_transfer(1'b0, address, 32'd0, 1'b0);
                begin
                    pclk_step();
                    #(offset);
                    rst_n = 1'b0;
                    #((i % 4 < 2) ? 2.7 : clk_period * 11.0);
                    rst_n = 1'b1;
                end
            join
            if (apb_aborted)
                fail("apb_core_reset: read during a core reset did not end");
            else if (apb_error)
                errors_seen++;
            else if (apb_rdata !== expected)
                fail($sformatf("apb_core_reset: read of 0x%03h with the reset at %0.1f ns returned 0x%08h without pslverr",
                               address, offset, apb_rdata));
            else
                reads_seen++;
            wait_core_up();
        end
        $display("tb: reset swept across 96 reads, %0d completed, %0d with pslverr", reads_seen, errors_seen);
        if (errors_seen == 0 || reads_seen == 0)
            fail("apb_core_reset: the sweep did not cross a read's completion");

        // Sweep the reset across a table write, which the memory keeps
        writes_landed = 0;
        writes_lost = 0;
        for (int i = 0; i < 48; i++) begin
            logic [63:0] old_word;
            logic [63:0] new_word;
            logic [31:0] low;
            logic [31:0] high;
            bit error;
            real offset;
            old_word = {32'hA500_0000 | i, 32'h0F0F_0000 | i};
            new_word = {32'h5A5A_0000 | i, 32'h3C3C_0000 | i};
            apb_write(ADDR_TABLE_ADDR, i);
            apb_write(ADDR_TABLE_DATA_LO, old_word[31:0]);
            apb_write(ADDR_TABLE_DATA_HI, old_word[63:32]);
            apb_write(ADDR_TABLE_ADDR, i);
            apb_write(ADDR_TABLE_DATA_LO, new_word[31:0]);
            offset = 4.1 * i;
            fork
                apb_transfer(1'b1, ADDR_TABLE_DATA_HI, new_word[63:32], 1'b0);
                begin
                    pclk_step();
                    #(offset);
                    rst_n = 1'b0;
                    #((i % 2 == 0) ? 3.1 : clk_period * 7.0);
                    rst_n = 1'b1;
                end
            join
            error = apb_error;
            if (apb_aborted)
                fail("apb_core_reset: write during a core reset did not end");
            wait_core_up();
            apb_write(ADDR_TABLE_ADDR, i);
            apb_read(ADDR_TABLE_DATA_LO, low);
            apb_read(ADDR_TABLE_DATA_HI, high);
            if ({high, low} === new_word)
                writes_landed++;
            else if ({high, low} === old_word && error)
                writes_lost++;
            else
                fail($sformatf("apb_core_reset: table word %0d is 0x%016h after a write with pslverr %0d", i, {high, low}, error));
        end
        $display("tb: reset swept across 48 table writes, %0d landed, %0d not performed", writes_landed, writes_lost);
        if (writes_landed == 0 || writes_lost == 0)
            fail("apb_core_reset: the write sweep did not cross a write's completion");
        core_reset_pulse(clk_period * 3.0);
        wait_core_up();
        check_reset_values("apb_core_reset: after the sweeps");

        // Check that scan mode passes both resets straight through
        scan_mode = 1'b1;
        repeat (4) pclk_step();
        apb_expect(ADDR_ID, ID_VALUE, "apb_core_reset: ID in scan mode");
        rst_n = 1'b0;
        repeat (3) pclk_step();
        apb_transfer(1'b0, ADDR_ID, 32'd0, 1'b0);
        if (apb_aborted || !apb_error)
            fail("apb_core_reset: read with rst_n low in scan mode ended without pslverr");
        rst_n = 1'b1;
        wait_core_up();
        apb_write(ADDR_TRACK_STEP, 32'd6);
        apb_expect(ADDR_TRACK_STEP, 32'd6, "apb_core_reset: TRACK_STEP in scan mode");
        scan_mode = 1'b0;
        repeat (4) pclk_step();
        apb_expect(ADDR_TRACK_STEP, 32'd6, "apb_core_reset: TRACK_STEP after scan mode");
    endtask

    // table: loading, read-back and the access rules
    logic [63:0] table_image [0:511];

    task automatic test_table();
        logic [31:0] low;
        logic [31:0] high;
        logic [31:0] data;
        logic [63:0] word;

        check_reset_values("table: reset values");

        // Undefined and unaligned addresses
        apb_read_error(12'h028);
        apb_read_error(12'h100);
        apb_read_error(12'hFFC);
        apb_read_error(12'h001);
        apb_read_error(12'h006);
        apb_write_error(12'h02C, 32'hFFFF_FFFF);
        apb_write_error(12'h00E, 32'd100);
        apb_write_error(12'h00D, 32'd100);

        // Read-only registers ignore writes
        apb_write(ADDR_ID, 32'h0);
        apb_write(ADDR_SEQ_COUNT, 32'hFFFF_FFFF);
        apb_write(ADDR_STATUS, 32'h0000_001C);
        check_reset_values("table: after writes to read-only registers and bad addresses");

        // Plain read-write fields
        apb_write(ADDR_TRACK_STEP, 32'd5);
        apb_expect(ADDR_TRACK_STEP, 32'd5, "table: TRACK_STEP");
        apb_write(ADDR_TRACK_STEP, 32'd10);
        apb_expect(ADDR_TRACK_STEP, 32'd10, "table: TRACK_STEP");
        apb_write(ADDR_TABLE_ADDR, 32'h1FF);
        apb_expect(ADDR_TABLE_ADDR, 32'h1FF, "table: TABLE_ADDR");

        // Fill the whole table, the address wrapping from 511 to 0
        for (int i = 0; i < 512; i++)
            table_image[i] = {$urandom(), $urandom()};
        apb_write(ADDR_TABLE_ADDR, 32'd0);
        for (int i = 0; i < 512; i++) begin
            apb_write(ADDR_TABLE_DATA_LO, table_image[i][31:0]);
            apb_write(ADDR_TABLE_DATA_HI, table_image[i][63:32]);
            if (i == 200)
                apb_expect(ADDR_TABLE_ADDR, 32'd201, "table: TABLE_ADDR after 201 words");
        end
        apb_expect(ADDR_TABLE_ADDR, 32'd0, "table: TABLE_ADDR after 512 words");
        $display("tb: 512 table words written");

        // Read every word back
        for (int i = 0; i < 512; i++) begin
            apb_read(ADDR_TABLE_DATA_LO, low);
            apb_read(ADDR_TABLE_DATA_HI, high);
            if ({high, low} !== table_image[i])
                fail($sformatf("table: word %0d reads 0x%016h, expected 0x%016h", i, {high, low}, table_image[i]));
        end
        apb_expect(ADDR_TABLE_ADDR, 32'd0, "table: TABLE_ADDR after reading 512 words");
        $display("tb: 512 table words read back");

        // A high read returns the half held by the last low read
        apb_write(ADDR_TABLE_ADDR, 32'd77);
        apb_read(ADDR_TABLE_DATA_LO, low);
        apb_read(ADDR_TABLE_DATA_HI, high);
        apb_read(ADDR_TABLE_DATA_HI, data);
        if (low !== table_image[77][31:0] || high !== table_image[77][63:32] || data !== table_image[77][63:32])
            fail("table: held high half after two high reads");
        apb_expect(ADDR_TABLE_ADDR, 32'd79, "table: TABLE_ADDR after one low and two high reads");

        // The last low write is the one written
        apb_write(ADDR_TABLE_ADDR, 32'd300);
        apb_write(ADDR_TABLE_DATA_LO, 32'h1111_1111);
        apb_write(ADDR_TABLE_DATA_LO, 32'h2222_2222);
        apb_write(ADDR_TABLE_DATA_HI, 32'h3333_3333);
        table_image[300] = 64'h3333_3333_2222_2222;
        apb_write(ADDR_TABLE_ADDR, 32'd300);
        apb_read(ADDR_TABLE_DATA_LO, low);
        apb_read(ADDR_TABLE_DATA_HI, high);
        if ({high, low} !== table_image[300])
            fail($sformatf("table: word 300 reads 0x%016h after two low writes", {high, low}));

        // run needs table_valid
        apb_write_error(ADDR_CTRL, 32'd1);
        apb_expect(ADDR_CTRL, 32'd0, "table: CTRL after setting run without table_valid");
        apb_write_error(ADDR_CTRL, 32'd3);
        apb_expect(ADDR_CTRL, 32'd0, "table: CTRL after setting both bits with table_valid 0");
        apb_expect(ADDR_STATUS, 32'h10, "table: STATUS with table_valid 0");
        apb_write(ADDR_CTRL, 32'd2);
        apb_expect(ADDR_STATUS, 32'h00, "table: STATUS with table_valid 1");
        apb_write(ADDR_TABLE_ADDR, 32'd40);
        apb_write(ADDR_CTRL, 32'd3);
        apb_expect(ADDR_CTRL, 32'd3, "table: CTRL running");

        // Table data accesses are refused while running
        apb_read_error(ADDR_TABLE_DATA_LO);
        apb_read_error(ADDR_TABLE_DATA_HI);
        apb_write_error(ADDR_TABLE_DATA_LO, 32'hDEAD_BEEF);
        apb_write_error(ADDR_TABLE_DATA_HI, 32'hDEAD_BEEF);
        apb_expect(ADDR_TABLE_ADDR, 32'd40, "table: TABLE_ADDR after refused accesses");
        apb_write(ADDR_CTRL, 32'd2);
        apb_expect(ADDR_TABLE_ADDR, 32'd40, "table: TABLE_ADDR after stopping");

        // The refused write left the macro alone
        apb_read(ADDR_TABLE_DATA_LO, low);
        apb_read(ADDR_TABLE_DATA_HI, high);
        if ({high, low} !== table_image[40])
            fail($sformatf("table: word 40 reads 0x%016h after refused writes", {high, low}));
        apb_write(ADDR_TABLE_ADDR, 32'd0);
        for (int i = 0; i < 512; i++) begin
            apb_read(ADDR_TABLE_DATA_LO, low);
            apb_read(ADDR_TABLE_DATA_HI, high);
            if ({high, low} !== table_image[i])
                fail($sformatf("table: word %0d reads 0x%016h after running, expected 0x%016h", i, {high, low}, table_image[i]));
        end
        $display("tb: table unchanged after a run");

        // Run a case on a table loaded through the same registers
        run_case("seg6");
    endtask

    // Memory test port
    localparam int BUFFER_BASE = 0;
    localparam int TABLE_BASE  = 4096;
    localparam int BANK_BASE   = 4608;
    localparam int SHADOW_WORDS = 5632;

    logic [63:0] shadow_data  [0:SHADOW_WORDS-1];
    logic [63:0] shadow_known [0:SHADOW_WORDS-1];

    typedef struct {
        int          cycle;
        logic [63:0] data;
        logic [63:0] known;
    } bist_read_t;

    bist_read_t bist_reads [$];
    bit          bist_checking = 1'b0;
    bit          bist_hold_valid = 1'b0;
    logic [63:0] bist_hold_data;
    logic [63:0] bist_hold_known;
    int          bist_reads_checked = 0;

    function automatic int shadow_index(input int select, input logic [9:0] address);
        if (select < 4)
            return BUFFER_BASE + select * 1024 + address;
        else if (select == 4)
            return TABLE_BASE + address[8:0];
        else if (select < 13)
            return BANK_BASE + ((select - 5) / 2) * 256 + address[7:0];
        return -1;
    endfunction

    function automatic logic [63:0] port_width_mask(input int select);
        return (select >= 5) ? 64'h0000_0000_FFFF_FFFF : 64'hFFFF_FFFF_FFFF_FFFF;
    endfunction

    task automatic shadow_clear();
        for (int i = 0; i < SHADOW_WORDS; i++) begin
            shadow_data[i] = '0;
            shadow_known[i] = '0;
        end
    endtask

    // Check read data and its hold in every cycle
    always @(posedge clk) begin
        bist_read_t entry;
        if (!rst_n) begin
            bist_hold_valid = 1'b0;
        end else if (bist_checking) begin
            if (bist_reads.size() > 0 && bist_reads[0].cycle < cycle) begin
                fail("BIST read result missed");
                void'(bist_reads.pop_front());
            end
            if (bist_reads.size() > 0 && bist_reads[0].cycle == cycle) begin
                entry = bist_reads.pop_front();
                if (((mbist_rdata ^ entry.data) & entry.known) != 64'd0)
                    fail($sformatf("mbist_rdata 0x%016h, expected 0x%016h on bits 0x%016h", mbist_rdata, entry.data, entry.known));
                bist_reads_checked++;
                bist_hold_valid = 1'b1;
                bist_hold_data = entry.data;
                bist_hold_known = entry.known;
            end else if (bist_hold_valid) begin
                if (((mbist_rdata ^ bist_hold_data) & bist_hold_known) != 64'd0)
                    fail($sformatf("mbist_rdata changed to 0x%016h between reads", mbist_rdata));
            end
        end
    end

    // Drive one access in the next cycle
    task automatic bist_access(input int select, input logic [9:0] address, input bit write, input bit read,
                               input logic [63:0] data, input logic [63:0] mask);
        int index;
        logic [63:0] width;
        bist_read_t entry;

        clk_step();
        mbist_select = select[3:0];
        mbist_addr = address;
        mbist_wdata = data;
        mbist_wmask = mask;
        mbist_men = write || read;
        mbist_wen = write;
        mbist_ren = read;

        index = shadow_index(select, address);
        width = port_width_mask(select);
        if (read && index >= 0) begin
            entry.cycle = cycle + BIST_READ_DELAY;
            entry.data = shadow_data[index] & width;
            entry.known = shadow_known[index] | ~width;
            bist_reads.push_back(entry);
        end
        if (write && index >= 0) begin
            shadow_data[index] = ((shadow_data[index] & ~mask) | (data & mask)) & width;
            shadow_known[index] = shadow_known[index] | (mask & width);
        end
    endtask

    task automatic bist_idle();
        clk_step();
        mbist_men = 1'b0;
        mbist_wen = 1'b0;
        mbist_ren = 1'b0;
    endtask

    task automatic bist_drain();
        bist_idle();
        repeat (BIST_READ_DELAY + 3) clk_step();
        if (bist_reads.size() != 0)
            fail("BIST reads left unchecked");
    endtask

    function automatic logic [63:0] pattern(input int select, input int address, input int salt);
        logic [63:0] value;
        value = {16'(select * 4099 + salt), 16'(address), 16'(~address), 16'(salt * 31 + select)};
        return value ^ {value[31:0], value[63:32]} * 64'd3;
    endfunction

    function automatic int port_depth(input int select);
        if (select < 4)
            return 1024;
        else if (select == 4)
            return 512;
        return 256;
    endfunction

    // Write and read every macro port, with a read on the other port of each tap bank
    task automatic bist_all_ports(input int salt);
        int addresses [0:5];
        int depth;

        for (int select = 0; select < 13; select++) begin
            depth = port_depth(select);
            addresses = '{0, 1, depth - 1, depth / 2, (select * 37 + 5) % depth, (select * 91 + salt) % depth};
            if (select >= 5 && (select % 2 == 0))
                for (int k = 0; k < 6; k++)
                    addresses[k] = (depth - 1 - addresses[k] + 128) % depth;
            for (int k = 0; k < 6; k++)
                bist_access(select, 10'(addresses[k]), 1'b1, 1'b0, pattern(select, addresses[k], salt), '1);
            for (int k = 0; k < 6; k++)
                bist_access(select, 10'(addresses[k]), 1'b0, 1'b1, 64'd0, 64'd0);
        end

        // Both ports of each tap bank reach one array
        for (int bank = 0; bank < 4; bank++)
            for (int k = 0; k < 256; k += 37) begin
                bist_access(5 + 2 * bank, 10'(k), 1'b1, 1'b0, pattern(bank, k, salt + 1), '1);
                bist_access(6 + 2 * bank, 10'(k), 1'b0, 1'b1, 64'd0, 64'd0);
                bist_access(6 + 2 * bank, 10'(k + 1), 1'b1, 1'b0, pattern(bank, k + 1, salt + 2), '1);
                bist_access(5 + 2 * bank, 10'(k + 1), 1'b0, 1'b1, 64'd0, 64'd0);
            end

        // Bit masks
        for (int select = 0; select < 13; select++) begin
            bist_access(select, 10'd3, 1'b1, 1'b0, 64'hFFFF_FFFF_FFFF_FFFF, '1);
            bist_access(select, 10'd3, 1'b1, 1'b0, 64'd0, 64'h00FF_F00F_0F0F_3C5A);
            bist_access(select, 10'd3, 1'b0, 1'b1, 64'd0, 64'd0);
        end

        // Selects above 12 reach no macro
        for (int select = 13; select < 16; select++)
            bist_access(select, 10'd1, 1'b1, 1'b0, 64'hDEAD_BEEF_DEAD_BEEF, '1);

        // Read everything once more in one burst
        for (int select = 0; select < 13; select++) begin
            depth = port_depth(select);
            bist_access(select, 10'd1, 1'b0, 1'b1, 64'd0, 64'd0);
            bist_access(select, 10'(depth - 1), 1'b0, 1'b1, 64'd0, 64'd0);
            bist_access(select, 10'd3, 1'b0, 1'b1, 64'd0, 64'd0);
        end

        // Address bits above a macro's depth are ignored
        bist_access(4, 10'h3FF, 1'b1, 1'b0, 64'h0123_4567_89AB_CDEF, '1);
        bist_access(4, 10'h1FF, 1'b0, 1'b1, 64'd0, 64'd0);
        bist_access(7, 10'h3FE, 1'b1, 1'b0, 64'h89AB_CDEF, '1);
        bist_access(8, 10'h0FE, 1'b0, 1'b1, 64'd0, 64'd0);
        bist_drain();
    endtask

    task automatic bist_enter();
        bist_reads.delete();
        bist_hold_valid = 1'b0;
        clk_step();
        mbist_en = 1'b1;
        // An access in the first cycle of mbist_en comes before BIST is enabled and must be ignored
        mbist_select = 4'd4;
        mbist_addr = 10'd1;
        mbist_wdata = 64'hBAD0_BAD0_BAD0_BAD0;
        mbist_wmask = '1;
        mbist_men = 1'b1;
        mbist_wen = 1'b1;
        mbist_ren = 1'b0;
        clk_step();
        mbist_men = 1'b0;
        mbist_wen = 1'b0;
        repeat (BIST_FIRST - 2) clk_step();
        bist_checking = 1'b1;
    endtask

    task automatic bist_leave();
        bist_drain();
        bist_checking = 1'b0;
        clk_step();
        mbist_en = 1'b0;
        repeat (10) clk_step();
    endtask

    task automatic check_bist_status(input bit active, input string what);
        logic [31:0] data;
        apb_read(ADDR_STATUS, data);
        if (data[3] !== active || data[4] !== 1'b1)
            fail($sformatf("%s: STATUS 0x%08h, expected bist_active %0d and table_invalid 1", what, data, active));
    endtask

    task automatic test_bist();
        logic [31:0] low;
        logic [31:0] high;
        int outputs_at_entry;

        // Enter BIST in mid-traffic
        load_case("short_preecho");
        setup_case(1'b1);
        fork
            drive_symbols(0, 24 * 64 + 1500);
            begin
                while (out_count < 600)
                    clk_step();
                outputs_at_entry = out_count;
                clk_step();
                datapath_run = 1'b0;
                compare_stop_cycle = cycle + 8;
                compare_stopping = 1'b1;
                shadow_clear();
                bist_enter();
                $display("tb: BIST entered after %0d outputs", outputs_at_entry);
            end
        join
        check_bist_status(1'b1, "bist: entered");
        apb_expect(ADDR_CTRL, 32'd0, "bist: CTRL after entry");
        apb_write_error(ADDR_CTRL, 32'd2);
        apb_write_error(ADDR_CTRL, 32'd3);
        apb_read_error(ADDR_TABLE_DATA_LO);
        apb_write_error(ADDR_TABLE_DATA_HI, 32'd0);

        // Every port, while symbols still arrive and are ignored
        fork
            bist_all_ports(1);
            drive_symbols(24 * 64 + 1500, 24 * 64 + 1800);
        join
        $display("tb: %0d BIST reads checked", bist_reads_checked);
        bist_leave();
        check_bist_status(1'b0, "bist: left");
        apb_expect(ADDR_CTRL, 32'd0, "bist: CTRL after leaving");

        // The test port's own write to the table is seen through the registers
        apb_write(ADDR_TABLE_ADDR, 32'd1);
        apb_read(ADDR_TABLE_DATA_LO, low);
        apb_read(ADDR_TABLE_DATA_HI, high);
        if ({high, low} !== shadow_data[TABLE_BASE + 1])
            fail($sformatf("bist: table word 1 reads 0x%016h, BIST wrote 0x%016h", {high, low}, shadow_data[TABLE_BASE + 1]));

        // Accesses with mbist_en low are ignored
        for (int select = 0; select < 13; select++) begin
            clk_step();
            mbist_select = 4'(select);
            mbist_addr = 10'd1;
            mbist_wdata = 64'hFEED_FACE_FEED_FACE;
            mbist_wmask = '1;
            mbist_men = 1'b1;
            mbist_wen = 1'b1;
        end
        bist_idle();
        bist_enter();
        for (int select = 0; select < 13; select++)
            bist_access(select, 10'd1, 1'b0, 1'b1, 64'd0, 64'd0);
        bist_drain();

        // A core reset ends BIST and clears the read data
        bist_access(0, 10'd1, 1'b0, 1'b1, 64'd0, 64'd0);
        bist_drain();
        bist_checking = 1'b0;
        #(clk_period * 0.4);
        rst_n = 1'b0;
        repeat (3) clk_step();
        mbist_en = 1'b0;
        repeat (3) clk_step();
        rst_n = 1'b1;
        seg_length_register = 832;
        wait_core_up();
        check_bist_status(1'b0, "bist: after a core reset during BIST");

        // The restart needs a table reload and table_valid
        apb_write_error(ADDR_CTRL, 32'd1);
        apb_write_error(ADDR_CTRL, 32'd3);
        apb_expect(ADDR_CTRL, 32'd0, "bist: CTRL after refused starts");
        run_case("seg6");
    endtask

    // bist_entry: BIST entered in each cycle of a slot, first access in the first cycle allowed
    task automatic bist_entry_in_slot(input int symbols, input int entry);
        int entry_cycle;
        int last_word;
        int address;
        int done;
        int expected;
        logic [63:0] word;

        load_case("short_preecho");
        setup_case(1'b1);
        drive_symbols(0, symbols - 1);

        // Drive the last symbol and the next one a slot later, with mbist_en rising entry cycles after the first
        shadow_clear();
        bist_reads.delete();
        bist_hold_valid = 1'b0;
        entry_cycle = cycle + entry;
        for (int step = 0; step <= entry + 5 || step <= SLOT_CYCLES; step++) begin
            if (step == entry) begin
                compare_stop_cycle = cycle + PIPELINE_CYCLES;
                compare_stopping = 1'b1;
                mbist_en = 1'b1;
            end
            if (step == entry + 2)
                datapath_run = 1'b0;
            if (step == 0 || step == SLOT_CYCLES) begin
                in_valid = 1'b1;
                in_symbol = case_input[symbols - 1 + step / SLOT_CYCLES][9:0];
                in_seg_sync = case_input[symbols - 1 + step / SLOT_CYCLES][10];
                in_group_start = case_input[symbols - 1 + step / SLOT_CYCLES][11];
            end

            // Write a bad word to buffer word 0 in cycle 5, before BIST can be enabled
            if (step == entry + 5) begin
                mbist_select = 4'd0;
                mbist_addr = 10'd0;
                mbist_wdata = 64'hBAD0_BAD0_BAD0_BAD0;
                mbist_wmask = '1;
                mbist_men = 1'b1;
                mbist_wen = 1'b1;
            end
            clk_step();
            in_valid = 1'b0;
            in_seg_sync = 1'b0;
            in_group_start = 1'b0;
            mbist_men = 1'b0;
            mbist_wen = 1'b0;
        end

        // The symbol one cycle after mbist_en is still taken
        expected = symbols + (entry == SLOT_CYCLES - 1);
        if (accepted_count != expected)
            fail($sformatf("bist_entry: %0d symbols taken, %0d expected", accepted_count, expected));

        // Expect word 0 and the last word whose six symbols came a whole slot or more before mbist_en
        for (int position = 0; position < 6; position++)
            word[10 * position +: 10] = accepted_symbol[position];
        word[63:60] = 4'd0;
        shadow_data[shadow_index(0, 10'd0)] = word;
        shadow_known[shadow_index(0, 10'd0)] = 64'h0FFF_FFFF_FFFF_FFFF;
        done = accepted_count - 1;
        last_word = done / 6 - 1;
        for (int position = 0; position < 6; position++)
            word[10 * position +: 10] = accepted_symbol[6 * last_word + position];
        address = last_word % 4096;
        shadow_data[shadow_index(address / 1024, 10'(address % 1024))] = word;
        shadow_known[shadow_index(address / 1024, 10'(address % 1024))] = 64'h0FFF_FFFF_FFFF_FFFF;

        // Read that word in the first cycle allowed, then word 0, then write and read another one
        $display("tb: BIST entered %0d cycles after symbol %0d, reading buffer word %0d in cycle %0d",
                 entry, symbols - 1, address, BIST_FIRST);
        while (cycle < entry_cycle + BIST_FIRST - 1)
            clk_step();
        bist_checking = 1'b1;
        bist_access(address / 1024, 10'(address % 1024), 1'b0, 1'b1, 64'd0, 64'd0);
        bist_access(0, 10'd0, 1'b0, 1'b1, 64'd0, 64'd0);
        bist_access(address / 1024, 10'((address + 512) % 1024), 1'b1, 1'b0, pattern(entry, address, 7), '1);
        bist_access(address / 1024, 10'((address + 512) % 1024), 1'b0, 1'b1, 64'd0, 64'd0);
        bist_leave();
        check_bist_status(1'b0, "bist_entry: left");
    endtask

    // BIST entry next to a prefetch slot, whose tap-bank reads come up to 8 cycles after its start
    localparam int PROBE_FIRST  = 6;
    localparam int PROBE_WORD   = 256;
    localparam int PREFETCH_END = 16;

    function automatic logic [63:0] probe_word(input int segment, input int offset, input int probe_cycle);
        return {16'hB157, 16'(segment), 16'(offset + 8), 16'(probe_cycle)};
    endfunction

    task automatic bist_entry_at_prefetch(input int adds, input int offset);
        int segment;
        int prefetch;
        int first_symbol;
        int entry;
        int slot_begin;
        int first_performed;
        string action;
        bit performed [PROBE_FIRST:BIST_FIRST];
        logic [63:0] word;

        // Find the prefetch slot of the bracket's load, or of its add number adds
        load_case("directed/bist_brackets");
        segment = int'(case_table[0][7:0]) + adds;
        prefetch = 24 * case_seg_length + segment * case_seg_length - 1;
        if (case_input[prefetch + 1][10] !== 1'b1 || case_input[prefetch][19:12] != SLOT_CYCLES)
            fail($sformatf("bist_entry: symbol %0d of case %s does not end a segment at 9 cycles a symbol", prefetch, case_name));

        // Clear the probe words so that a write that was ignored reads back as 0
        apb_write(ADDR_TABLE_ADDR, PROBE_WORD + PROBE_FIRST);
        for (int probe_cycle = PROBE_FIRST; probe_cycle <= BIST_FIRST; probe_cycle++) begin
            apb_write(ADDR_TABLE_DATA_LO, 32'd0);
            apb_write(ADDR_TABLE_DATA_HI, 32'd0);
        end
        setup_case(1'b1);

        // Drive the prefetch slot's in_valid offset cycles after mbist_en rises
        first_symbol = (offset > 0) ? prefetch - 1 : prefetch;
        entry = ((offset > 0) ? SLOT_CYCLES : 0) - offset;
        slot_begin = offset + 2;
        drive_symbols(0, first_symbol);
        bist_reads.delete();
        bist_hold_valid = 1'b0;

        // Write one probe word in each cycle from 6 to 22, each a word of its own in the table
        for (int step = 0; step <= entry + BIST_FIRST; step++) begin
            if (step == entry) begin
                compare_stop_cycle = cycle + PIPELINE_CYCLES;
                compare_stopping = 1'b1;
                mbist_en = 1'b1;
            end
            if (step == entry + 2)
                datapath_run = 1'b0;
            if (step == 0 || step == SLOT_CYCLES) begin
                in_valid = 1'b1;
                in_symbol = case_input[first_symbol + step / SLOT_CYCLES][9:0];
                in_seg_sync = case_input[first_symbol + step / SLOT_CYCLES][10];
                in_group_start = case_input[first_symbol + step / SLOT_CYCLES][11];
            end
            if (step >= entry + PROBE_FIRST) begin
                mbist_select = 4'd4;
                mbist_addr = 10'(PROBE_WORD + step - entry);
                mbist_wdata = probe_word(segment, offset, step - entry);
                mbist_wmask = '1;
                mbist_men = 1'b1;
                mbist_wen = 1'b1;
            end
            clk_step();
            in_valid = 1'b0;
            in_seg_sync = 1'b0;
            in_group_start = 1'b0;
            mbist_men = 1'b0;
            mbist_wen = 1'b0;
        end
        if (accepted_count != prefetch + 1)
            fail($sformatf("bist_entry: %0d symbols taken, %0d expected up to the prefetch slot", accepted_count, prefetch + 1));

        // Read the probe words back to find the first access performed
        first_performed = -1;
        for (int probe_cycle = PROBE_FIRST; probe_cycle <= BIST_FIRST; probe_cycle++) begin
            mbist_select = 4'd4;
            mbist_addr = 10'(PROBE_WORD + probe_cycle);
            mbist_men = 1'b1;
            mbist_ren = 1'b1;
            clk_step();
            mbist_men = 1'b0;
            mbist_ren = 1'b0;
            repeat (BIST_READ_DELAY - 1) clk_step();
            word = mbist_rdata;
            performed[probe_cycle] = (word === probe_word(segment, offset, probe_cycle));
            if (!performed[probe_cycle] && word !== 64'd0)
                fail($sformatf("bist_entry: probe word of cycle %0d reads 0x%016h", probe_cycle, word));
            if (performed[probe_cycle] && first_performed < 0)
                first_performed = probe_cycle;
            if (!performed[probe_cycle] && first_performed >= 0)
                fail($sformatf("bist_entry: access in cycle %0d ignored after the one in cycle %0d was performed",
                               probe_cycle, first_performed));
        end
        action = "add";
        if (adds == 0)
            action = "load";
        $display("tb: BIST entered with the prefetch slot of output segment %0d (%s) starting in cycle %0d, first access performed in cycle %0d",
                 segment, action, slot_begin, first_performed);

        // Expect BIST only after the slot's tap-bank reads, and in time for cycle 22
        if (!performed[BIST_FIRST])
            fail($sformatf("bist_entry: access in cycle %0d not performed", BIST_FIRST));
        else if (first_performed < slot_begin + PREFETCH_END)
            fail($sformatf("bist_entry: access in cycle %0d performed, before the tap-bank reads of the prefetch slot that starts in cycle %0d are over (first allowed %0d)",
                           first_performed, slot_begin, slot_begin + PREFETCH_END));
        bist_leave();
        check_bist_status(1'b0, "bist_entry: left after a prefetch slot");
    endtask

    task automatic test_bist_entry();
        // The symbol counts put a trainer pass in the last slot of each entry, where BIST opens latest
        for (int entry = 0; entry < SLOT_CYCLES; entry++)
            bist_entry_in_slot(24 * 64 + 47 + 7 * entry, entry);
        $display("tb: %0d BIST reads checked", bist_reads_checked);

        // The prefetch slot of a load and of an add, with its in_valid in cycles -1 to 1
        for (int adds = 0; adds < 2; adds++)
            for (int offset = -1; offset <= 1; offset++)
                bist_entry_at_prefetch(adds, offset);
    endtask

    // settings: registers written while running, illegal values, spacing and sync errors
    function automatic int first_sync_error(input int seg_length);
        bit locked;
        int expected;
        int previous;
        bit any;
        int position;
        bit sync;
        locked = 1'b0;
        expected = 0;
        any = 1'b0;
        previous = 0;
        position = 0;
        for (int i = 0; i < case_inputs; i++) begin
            // Dropped symbols move no position
            if (any && position - previous < SLOT_CYCLES) begin
                position += case_input[i][19:12];
                continue;
            end
            previous = position;
            any = 1'b1;
            position += case_input[i][19:12];
            sync = case_input[i][10] || case_input[i][11];
            if (sync && locked && expected != 0)
                return i;
            if (sync)
                locked = 1'b1;
            expected = sync ? 1 : (expected + 1) % seg_length;
        end
        return -1;
    endfunction

    function automatic int early_symbol(input int table_address);
        for (int i = table_address; i + 1 < case_inputs; i++)
            if (case_input[i][19:12] < SLOT_CYCLES)
                return i + 1;
        return -1;
    endfunction

    task automatic expect_status_errors(input logic [1:0] expected, input string what);
        logic [31:0] data;
        apb_read(ADDR_STATUS, data);
        if (data[1:0] !== expected)
            fail($sformatf("settings: STATUS errors %02b %s, expected %02b", data[1:0], what, expected));
    endtask

    task automatic test_settings();
        int sync_symbol;
        int early_first;
        int early_second;
        int previous;

        // Illegal and legal limits
        apb_write_error(ADDR_SEG_LENGTH, 32'd5);
        apb_write_error(ADDR_SEG_LENGTH, 32'd0);
        apb_write_error(ADDR_SEG_LENGTH, 32'd1025);
        apb_write_error(ADDR_SEG_LENGTH, 32'd2047);
        apb_expect(ADDR_SEG_LENGTH, 32'd832, "settings: SEG_LENGTH after illegal writes");
        apb_write(ADDR_SEG_LENGTH, 32'd6);
        apb_expect(ADDR_SEG_LENGTH, 32'd6, "settings: SEG_LENGTH 6");
        apb_write(ADDR_SEG_LENGTH, 32'd1024);
        apb_expect(ADDR_SEG_LENGTH, 32'd1024, "settings: SEG_LENGTH 1024");
        apb_write_error(ADDR_SEG_LENGTH, 32'd1025);
        apb_expect(ADDR_SEG_LENGTH, 32'd1024, "settings: SEG_LENGTH after 1025");
        apb_write_error(ADDR_TRAIN_STEP, 32'd3);
        apb_write_error(ADDR_TRAIN_STEP, 32'd0);
        apb_expect(ADDR_TRAIN_STEP, 32'd11, "settings: TRAIN_STEP after illegal writes");
        apb_write(ADDR_TRAIN_STEP, 32'd4);
        apb_expect(ADDR_TRAIN_STEP, 32'd4, "settings: TRAIN_STEP 4");
        apb_write(ADDR_TRAIN_STEP, 32'd15);
        apb_expect(ADDR_TRAIN_STEP, 32'd15, "settings: TRAIN_STEP 15");

        // Symbols while stopped are ignored and set nothing, even when early
        for (int i = 0; i < 40; i++) begin
            clk_step();
            in_valid = 1'b1;
            in_symbol = 10'(i * 13);
            in_seg_sync = (i % 7 == 3);
            clk_step();
            in_valid = 1'b0;
            in_seg_sync = 1'b0;
            repeat (i % 4) clk_step();
        end
        repeat (40) clk_step();
        apb_expect(ADDR_STATUS, STATUS_RESET, "settings: STATUS after symbols while stopped");

        // Run part of a case and write the next case's settings in mid-traffic
        load_case("short_preecho");
        setup_case(1'b1);
        drive_symbols(0, 24 * 64 + 400);
        apb_write(ADDR_SEG_LENGTH, 32'd32);
        apb_write(ADDR_TRAIN_STEP, 32'd11);
        apb_expect(ADDR_SEG_LENGTH, 32'd32, "settings: SEG_LENGTH read back while running");
        apb_expect(ADDR_TRAIN_STEP, 32'd11, "settings: TRAIN_STEP read back while running");
        seg_length_register = 32;

        // Clear run with symbols in flight, and expect no output once the write has ended
        fork
            drive_symbols(24 * 64 + 400, 24 * 64 + 1400);
            begin
                while (out_count < 900)
                    clk_step();
                datapath_run = 1'b0;
                apb_write(ADDR_CTRL, 32'd2);
                compare_stop_cycle = cycle;
                compare_stopping = 1'b1;
                traffic_abort = 1'b1;
            end
        join
        traffic_abort = 1'b0;
        if (out_count < 900)
            fail("settings: outputs stopped before run was cleared");
        repeat (PIPELINE_CYCLES + 20) clk_step();
        $display("tb: settings written while running left %0d outputs unchanged, run cleared in mid-traffic", out_count);

        // The next start uses them, so the case runs without its register writes
        load_case("flags_spacing");
        write_case_table();
        start_datapath();
        sync_symbol = first_sync_error(case_seg_length);
        early_first = early_symbol(0);
        early_second = early_symbol(early_first + 1);
        $display("tb: early symbols %0d and %0d, misplaced sync at %0d", early_first, early_second, sync_symbol);
        if (sync_symbol < 0 || early_first < 0 || early_second < 0 || early_first > sync_symbol)
            fail("settings: flags_spacing lacks the expected errors");

        // Pause before and after each event and read the status bits
        drive_symbols(0, early_first - 1);
        expect_status_errors(2'b00, "before the first early symbol");
        drive_symbols(early_first - 1, early_first + 1);
        expect_status_errors(2'b10, "after the first early symbol");
        apb_write(ADDR_STATUS, 32'd2);
        expect_status_errors(2'b00, "after clearing spacing_error");
        drive_symbols(early_first + 1, sync_symbol);
        expect_status_errors(2'b00, "before the misplaced sync");
        drive_symbols(sync_symbol, sync_symbol + 1);
        expect_status_errors(2'b01, "after the misplaced sync");
        drive_symbols(sync_symbol + 1, early_second - 1);
        drive_symbols(early_second - 1, case_inputs);
        finish_case();
        stop_datapath();

        // Clear the sticky bits one at a time
        apb_write(ADDR_STATUS, 32'd1);
        expect_status_errors(2'b10, "after clearing sync_error");
        apb_write(ADDR_STATUS, 32'd2);
        expect_status_errors(2'b00, "after clearing both");
    endtask

    // Plain case runs
    task automatic test_short();
        run_case("short_preecho");
    endtask

    // Watchdog, sized per run in clk cycles
    int watchdog_cycles = 400000;

    initial begin
        #1;
        case (test_name)
            "workload":       watchdog_cycles = 1700000;
            "short":          watchdog_cycles = 200000;
            "seg6":           watchdog_cycles = 60000;
            "seg1024":        watchdog_cycles = 400000;
            "lost":           watchdog_cycles = 600000;
            "core_reset":     watchdog_cycles = 250000;
            "apb_reset":      watchdog_cycles = 200000;
            "apb_core_reset": watchdog_cycles = 200000;
            "table":          watchdog_cycles = 200000;
            "bist":           watchdog_cycles = 300000;
            "settings":       watchdog_cycles = 200000;
            "bist_entry":     watchdog_cycles = 300000;
            default:          watchdog_cycles = 1000;
        endcase
        #(clk_period * watchdog_cycles);
        $display("BENCH FAIL watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles);
        $finish;
    end

    // Main
    initial begin
        $timeformat(-9, 1, " ns", 12);
        #0.5;
        $display("tb: run %s, clk %0.3f ns, pclk %0.3f ns", test_name, clk_period, pclk_period);
        initial_reset();

        case (test_name)
            "workload":       test_workload();
            "short":          test_short();
            "seg6":           run_case("seg6");
            "seg1024":        run_case("seg1024");
            "lost":           test_lost();
            "core_reset":     test_core_reset();
            "apb_reset":      test_apb_reset();
            "apb_core_reset": test_apb_core_reset();
            "table":          test_table();
            "bist":           test_bist();
            "settings":       test_settings();
            "bist_entry":     test_bist_entry();
            default:          fail({"unknown run ", test_name});
        endcase

        repeat (20) clk_step();
        if (error_count == 0) begin
            $display("tb: run %s done at cycle %0d", test_name, cycle);
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL run %s: %0d failures", test_name, error_count);
        end
        $finish;
    end

endmodule
