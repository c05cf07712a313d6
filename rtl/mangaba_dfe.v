// Mangaba-DFE channel equalizer

module mangaba_dfe #(
    parameter FB_TAPS = 72
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        in_valid,
    input  wire [9:0]  in_symbol,
    input  wire        in_seg_sync,
    input  wire        in_group_start,

    output wire        out_valid,
    output wire [9:0]  out_soft,
    output wire [2:0]  out_decision,
    output wire        out_seg_sync,
    output wire        out_group_start,
    output wire        out_training,

    input  wire        pclk,
    input  wire        presetn,
    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    input  wire [11:0] paddr,
    input  wire [31:0] pwdata,
    output wire [31:0] prdata,
    output wire        pready,
    output wire        pslverr,

    input  wire        mbist_en,
    input  wire [3:0]  mbist_select,
    input  wire [9:0]  mbist_addr,
    input  wire [63:0] mbist_wdata,
    input  wire [63:0] mbist_wmask,
    input  wire        mbist_men,
    input  wire        mbist_wen,
    input  wire        mbist_ren,
    output wire [63:0] mbist_rdata,

    input  wire        scan_en,
    input  wire        scan_mode,
    // The chains are stitched after synthesis, which connects scan_in and drives scan_out
    // verilator lint_off UNUSEDSIGNAL
    input  wire [7:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [7:0]  scan_out
);

    // Resets
    wire core_rst_n;
    wire apb_rst_n;

    // Keep unit outputs that only tests and the final revision read
    // verilator lint_off UNUSEDSIGNAL
    wire        table_valid;
    wire [3:0]  track_step;
    wire [9:0]  symbol_sample;
    wire        symbol_seg_start;
    wire        buffer_valid;
    wire        bank_data_valid;
    // verilator lint_on UNUSEDSIGNAL

    // Settings
    wire        run;
    wire        start;
    wire [10:0] seg_length;
    wire [3:0]  train_step;

    // Framer results
    wire        slot_start;
    wire [23:0] symbol_index;
    wire        symbol_group_start;
    wire [23:0] group_index;
    wire [7:0]  group_count;
    wire        in_group;
    wire        group_broken;
    wire [11:0] symbol_address;
    wire [2:0]  symbol_position;
    wire        write_enable;
    wire [11:0] write_address;
    wire [63:0] write_data;
    wire        ahead_read;
    wire [11:0] ahead_address;
    wire [2:0]  ahead_position;
    wire        decide_valid;
    wire [23:0] decide_index;
    wire        filled;
    wire        sync_error_event;
    wire        spacing_error_event;

    // Memory users
    wire [63:0]  buffer_data;
    wire         buffer_busy;
    wire         table_read;
    wire         table_write;
    wire [8:0]   table_addr;
    wire [63:0]  table_wdata;
    wire [63:0]  table_data;
    wire         table_data_valid;
    wire         table_busy;
    wire         replay_read;
    wire [11:0]  replay_address;
    wire         trainer_table_read;
    wire [8:0]   trainer_table_address;
    wire         trainer_read;
    wire [7:0]   trainer_read_address;
    wire         trainer_write;
    wire [7:0]   trainer_write_address;
    wire [127:0] trainer_write_data;
    wire         interp_read;
    wire [7:0]   interp_read_address;
    wire         interp_write;
    wire [7:0]   interp_write_address;
    wire [127:0] interp_write_data;
    wire [127:0] bank_data;
    wire [127:0] bank_b_data;
    wire         banks_busy;
    wire         reads_planned;

    // Trainer and interpolator
    wire         pass_allow;
    wire         step_busy;
    wire         estimate_done;
    wire         estimate_set;
    wire [23:0]  estimate_start;
    wire [23:0]  estimate_first;
    wire [7:0]   estimate_group;
    wire [13:0]  estimate_count;
    wire [15:0]  sequences_trained;
    wire [15:0]  sequences_lost;
    wire         slot_valid;
    wire [9:0]   slot_sample;
    wire         slot_output;
    wire         slot_seg_sync;
    wire         slot_group_start;
    wire         slot_training;
    wire         update_valid;
    wire         update_half;
    wire         update_load;
    wire [119:0] update_values;

    // Memory test
    wire         bist_en;
    wire [12:0]  bist_men;
    wire [12:0]  bist_wen;
    wire [12:0]  bist_ren;
    wire [9:0]   bist_addr;
    wire [63:0]  bist_wdata;
    wire [63:0]  bist_wmask;
    wire         bist_active;
    wire         bist_entry;

    // Keep scan_out low until the chains are stitched
    assign scan_out = 8'd0;

    // Synchronize the resets
    dfe_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_rst_n)
    );

    dfe_reset_sync u_apb_reset (
        .clk       (pclk),
        .rst_n_in  (presetn),
        .scan_mode (scan_mode),
        .rst_n_out (apb_rst_n)
    );

    // Frame the input
    dfe_framer u_framer (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .in_valid            (in_valid),
        .in_symbol           (in_symbol),
        .in_seg_sync         (in_seg_sync),
        .in_group_start      (in_group_start),
        .run                 (run),
        .start               (start),
        .seg_length          (seg_length),
        .slot_start          (slot_start),
        .symbol_sample       (symbol_sample),
        .symbol_index        (symbol_index),
        .symbol_seg_start    (symbol_seg_start),
        .symbol_group_start  (symbol_group_start),
        .group_index         (group_index),
        .group_count         (group_count),
        .in_group            (in_group),
        .group_broken        (group_broken),
        .symbol_address      (symbol_address),
        .symbol_position     (symbol_position),
        .write_enable        (write_enable),
        .write_address       (write_address),
        .write_data          (write_data),
        .ahead_read          (ahead_read),
        .ahead_address       (ahead_address),
        .ahead_position      (ahead_position),
        .decide_valid        (decide_valid),
        .decide_index        (decide_index),
        .filled              (filled),
        .sync_error_event    (sync_error_event),
        .spacing_error_event (spacing_error_event)
    );

    // Delay the symbols in the group buffer
    dfe_group_buffer u_buffer (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .scan_en              (scan_en),
        .write_enable         (write_enable),
        .write_address        (write_address),
        .write_data           (write_data),
        .ahead_read           (ahead_read),
        .ahead_address        (ahead_address),
        .trainer_read         (replay_read),
        .trainer_read_address (replay_address),
        .read_data            (buffer_data),
        .read_valid           (buffer_valid),
        .busy                 (buffer_busy),
        .bist_en              (bist_en),
        .bist_men             (bist_men[3:0]),
        .bist_wen             (bist_wen[3:0]),
        .bist_ren             (bist_ren[3:0]),
        .bist_addr            (bist_addr),
        .bist_wdata           (bist_wdata),
        .bist_wmask           (bist_wmask)
    );

    // Hold the known symbols
    dfe_known_table u_table (
        .clk                   (clk),
        .rst_n                 (core_rst_n),
        .scan_en               (scan_en),
        .table_read            (table_read),
        .table_write           (table_write),
        .table_addr            (table_addr),
        .table_wdata           (table_wdata),
        .trainer_table_read    (trainer_table_read),
        .trainer_table_address (trainer_table_address),
        .read_data             (table_data),
        .read_valid            (table_data_valid),
        .busy                  (table_busy),
        .bist_en               (bist_en),
        .bist_men              (bist_men[4]),
        .bist_wen              (bist_wen[4]),
        .bist_ren              (bist_ren[4]),
        .bist_addr             (bist_addr[8:0]),
        .bist_wdata            (bist_wdata),
        .bist_wmask            (bist_wmask)
    );

    // Train on each sequence
    dfe_trainer #(
        .FB_TAPS (FB_TAPS)
    ) u_trainer (
        .clk                   (clk),
        .rst_n                 (core_rst_n),
        .scan_en               (scan_en),
        .run                   (run),
        .start                 (start),
        .seg_length            (seg_length),
        .train_step            (train_step),
        .slot_start            (slot_start),
        .symbol_index          (symbol_index),
        .symbol_group_start    (symbol_group_start),
        .group_index           (group_index),
        .group_count           (group_count),
        .in_group              (in_group),
        .group_broken          (group_broken),
        .symbol_address        (symbol_address),
        .symbol_position       (symbol_position),
        .pass_allow            (pass_allow),
        .step_busy             (step_busy),
        .replay_read           (replay_read),
        .replay_address        (replay_address),
        .buffer_data           (buffer_data),
        .trainer_table_read    (trainer_table_read),
        .trainer_table_address (trainer_table_address),
        .table_data            (table_data),
        .bank_read             (trainer_read),
        .bank_read_address     (trainer_read_address),
        .bank_write            (trainer_write),
        .bank_write_address    (trainer_write_address),
        .bank_write_data       (trainer_write_data),
        .bank_data             (bank_data),
        .estimate_done         (estimate_done),
        .estimate_set          (estimate_set),
        .estimate_start        (estimate_start),
        .estimate_first        (estimate_first),
        .estimate_group        (estimate_group),
        .estimate_count        (estimate_count),
        .sequences_trained     (sequences_trained),
        .sequences_lost        (sequences_lost)
    );

    // Store working taps, estimates and steps
    dfe_tap_banks u_banks (
        .clk                   (clk),
        .rst_n                 (core_rst_n),
        .scan_en               (scan_en),
        .trainer_read          (trainer_read),
        .trainer_read_address  (trainer_read_address),
        .trainer_write         (trainer_write),
        .trainer_write_address (trainer_write_address),
        .trainer_write_data    (trainer_write_data),
        .interp_read           (interp_read),
        .interp_read_address   (interp_read_address),
        .interp_write          (interp_write),
        .interp_write_address  (interp_write_address),
        .interp_write_data     (interp_write_data),
        .read_data             (bank_data),
        .read_valid            (bank_data_valid),
        .b_read_data           (bank_b_data),
        .busy                  (banks_busy),
        .bist_en               (bist_en),
        .a_bist_men            ({bist_men[11], bist_men[9], bist_men[7], bist_men[5]}),
        .a_bist_wen            ({bist_wen[11], bist_wen[9], bist_wen[7], bist_wen[5]}),
        .a_bist_ren            ({bist_ren[11], bist_ren[9], bist_ren[7], bist_ren[5]}),
        .a_bist_addr           (bist_addr[7:0]),
        .a_bist_din            (bist_wdata[31:0]),
        .a_bist_bm             (bist_wmask[31:0]),
        .b_bist_men            ({bist_men[12], bist_men[10], bist_men[8], bist_men[6]}),
        .b_bist_wen            ({bist_wen[12], bist_wen[10], bist_wen[8], bist_wen[6]}),
        .b_bist_ren            ({bist_ren[12], bist_ren[10], bist_ren[8], bist_ren[6]}),
        .b_bist_addr           (bist_addr[7:0]),
        .b_bist_din            (bist_wdata[31:0]),
        .b_bist_bm             (bist_wmask[31:0])
    );

    // Step the live taps between estimates
    dfe_interpolator #(
        .FB_TAPS (FB_TAPS)
    ) u_interp (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .scan_en              (scan_en),
        .start                (start),
        .seg_length           (seg_length),
        .slot_start           (slot_start),
        .decide_valid         (decide_valid),
        .decide_index         (decide_index),
        .ahead_read           (ahead_read),
        .ahead_position       (ahead_position),
        .buffer_data          (buffer_data),
        .estimate_done        (estimate_done),
        .estimate_set         (estimate_set),
        .estimate_start       (estimate_start),
        .estimate_first       (estimate_first),
        .estimate_group       (estimate_group),
        .estimate_count       (estimate_count),
        .pass_allow           (pass_allow),
        .step_busy            (step_busy),
        .reads_planned        (reads_planned),
        .interp_read          (interp_read),
        .interp_read_address  (interp_read_address),
        .interp_write         (interp_write),
        .interp_write_address (interp_write_address),
        .interp_write_data    (interp_write_data),
        .bank_data            (bank_data),
        .slot_valid           (slot_valid),
        .slot_sample          (slot_sample),
        .slot_output          (slot_output),
        .slot_seg_sync        (slot_seg_sync),
        .slot_group_start     (slot_group_start),
        .slot_training        (slot_training),
        .update_valid         (update_valid),
        .update_half          (update_half),
        .update_load          (update_load),
        .update_values        (update_values)
    );

    // Equalize and slice
    dfe_equalizer #(
        .FB_TAPS (FB_TAPS)
    ) u_equalizer (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .run              (run),
        .start            (start),
        .slot_valid       (slot_valid),
        .slot_sample      (slot_sample),
        .slot_output      (slot_output),
        .slot_seg_sync    (slot_seg_sync),
        .slot_group_start (slot_group_start),
        .slot_training    (slot_training),
        .update_valid     (update_valid),
        .update_half      (update_half),
        .update_load      (update_load),
        .update_values    (update_values),
        .out_valid        (out_valid),
        .out_soft         (out_soft),
        .out_decision     (out_decision),
        .out_seg_sync     (out_seg_sync),
        .out_group_start  (out_group_start),
        .out_training     (out_training)
    );

    // Serve the registers over APB
    dfe_registers u_registers (
        .pclk                (pclk),
        .prst_n              (apb_rst_n),
        .psel                (psel),
        .penable             (penable),
        .pwrite              (pwrite),
        .paddr               (paddr),
        .pwdata              (pwdata),
        .prdata              (prdata),
        .pready              (pready),
        .pslverr             (pslverr),
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .run                 (run),
        .start               (start),
        .table_valid         (table_valid),
        .seg_length          (seg_length),
        .train_step          (train_step),
        .track_step          (track_step),
        .sync_error_event    (sync_error_event),
        .spacing_error_event (spacing_error_event),
        .filled              (filled),
        .bist_active         (bist_active),
        .bist_entry          (bist_entry),
        .sequences_trained   (sequences_trained),
        .sequences_lost      (sequences_lost),
        .table_read          (table_read),
        .table_write         (table_write),
        .table_addr          (table_addr),
        .table_wdata         (table_wdata),
        .table_rdata         (table_data),
        .table_rdata_valid   (table_data_valid)
    );

    // Test the memories
    dfe_test_port u_test (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .mbist_en        (mbist_en),
        .mbist_select    (mbist_select),
        .mbist_addr      (mbist_addr),
        .mbist_wdata     (mbist_wdata),
        .mbist_wmask     (mbist_wmask),
        .mbist_men       (mbist_men),
        .mbist_wen       (mbist_wen),
        .mbist_ren       (mbist_ren),
        .mbist_rdata     (mbist_rdata),
        .bist_en         (bist_en),
        .bist_men        (bist_men),
        .bist_wen        (bist_wen),
        .bist_ren        (bist_ren),
        .bist_addr       (bist_addr),
        .bist_wdata      (bist_wdata),
        .bist_wmask      (bist_wmask),
        .buffer_data     (buffer_data),
        .table_data      (table_data),
        .bank_a_data     (bank_data),
        .bank_b_data     (bank_b_data),
        .functional_busy (buffer_busy | table_busy | banks_busy | reads_planned),
        .bist_active     (bist_active),
        .bist_entry      (bist_entry)
    );

endmodule
