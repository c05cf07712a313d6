// Known-symbol table

module dfe_known_table (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        run,
    input  wire        memory_quiet,

    input  wire        table_read,
    input  wire        table_write,
    input  wire [8:0]  table_addr,
    input  wire [63:0] table_wdata,
    output reg         table_rdata_valid,

    input  wire        trainer_read,
    input  wire [8:0]  trainer_addr,
    output reg         trainer_rdata_valid,

    output reg  [63:0] capture,
    output reg         active,

    input  wire        bist_en,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [8:0]  bist_addr,
    input  wire [63:0] bist_din,
    input  wire [63:0] bist_bm
);

    reg         macro_wen;
    reg         macro_ren;
    reg  [8:0]  macro_addr;
    reg  [63:0] macro_din;
    reg         read_pending;
    reg         register_pending;
    reg         trainer_pending;
    reg         register_issued;
    reg         trainer_issued;
    wire [63:0] macro_dout;
    wire        din_clk;
    wire        capture_clk;

    // Give the register block the port while stopped and the trainer while running
    wire register_access = ~run & (table_read | table_write);
    wire trainer_access  = run & trainer_read;
    wire access          = ~memory_quiet & (register_access | trainer_access);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active          <= 1'b0;
            macro_wen       <= 1'b0;
            macro_ren       <= 1'b0;
            macro_addr      <= 9'd0;
            register_issued <= 1'b0;
            trainer_issued  <= 1'b0;
        end else begin
            active          <= access;
            macro_wen       <= access & register_access & table_write;
            macro_ren       <= access & ~(register_access & table_write);
            register_issued <= access & register_access & table_read;
            trainer_issued  <= access & trainer_access;
            if (access)
                macro_addr <= register_access ? table_addr : trainer_addr;
        end
    end

    // Register the write word beside the macro
    dfe_clock_gate u_din_gate (
        .clk       (clk),
        .enable    (table_write),
        .scan_en   (scan_en),
        .gated_clk (din_clk)
    );

    always @(posedge din_clk) begin
        macro_din <= table_wdata;
    end

    dfe_sram_1p_512x64 u_ram (
        .clk       (clk),
        .men       (active),
        .wen       (macro_wen),
        .ren       (macro_ren),
        .addr      (macro_addr),
        .din       (macro_din),
        .dout      (macro_dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din),
        .bist_bm   (bist_bm)
    );

    // Note every read the macro takes, functional or BIST
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending        <= 1'b0;
            register_pending    <= 1'b0;
            trainer_pending     <= 1'b0;
            table_rdata_valid   <= 1'b0;
            trainer_rdata_valid <= 1'b0;
        end else begin
            read_pending        <= (active & macro_ren) | (bist_en & bist_men & bist_ren);
            register_pending    <= register_issued;
            trainer_pending     <= trainer_issued;
            table_rdata_valid   <= register_pending;
            trainer_rdata_valid <= trainer_pending;
        end
    end

    // Capture DOUT and nothing else in this cycle, since the read ends late in it
    dfe_clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (read_pending),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    always @(posedge capture_clk) begin
        capture <= macro_dout;
    end

endmodule
