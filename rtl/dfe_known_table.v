// Known-symbol table

module dfe_known_table (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        table_read,
    input  wire        table_write,
    input  wire [8:0]  table_addr,
    input  wire [63:0] table_wdata,

    input  wire        trainer_table_read,
    input  wire [8:0]  trainer_table_address,

    output reg  [63:0] read_data,
    output reg         read_valid,
    output wire        busy,

    input  wire        bist_en,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [8:0]  bist_addr,
    input  wire [63:0] bist_wdata,
    input  wire [63:0] bist_wmask
);

    reg         macro_wen;
    reg         macro_ren;
    reg  [8:0]  macro_addr;
    reg  [63:0] macro_din;
    reg         active;
    reg         read_pending;
    reg         functional_pending;
    wire [63:0] macro_dout;
    wire        din_clk;
    wire        capture_clk;

    // Serve whichever user asks, since the register block asks only while stopped and the trainer only while running
    wire register_access = table_read | table_write;
    wire access          = register_access | trainer_table_read;

    assign busy = access | active | functional_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active          <= 1'b0;
            macro_wen       <= 1'b0;
            macro_ren       <= 1'b0;
            macro_addr      <= 9'd0;
        end else begin
            active          <= access;
            macro_wen       <= table_write;
            macro_ren       <= access & ~table_write;
            if (access)
                macro_addr <= register_access ? table_addr : trainer_table_address;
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

    dfe_sram_1p_512x64 ram (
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
        .bist_din  (bist_wdata),
        .bist_bm   (bist_wmask)
    );

    // Note every read the macro takes, functional or BIST
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending       <= 1'b0;
            functional_pending <= 1'b0;
            read_valid         <= 1'b0;
        end else begin
            read_pending       <= macro_ren | (bist_en & bist_men & bist_ren);
            functional_pending <= macro_ren;
            read_valid         <= functional_pending;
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
        read_data <= macro_dout;
    end

    // Check that the two users never meet
    users_apart: assert property (@(posedge clk) !(register_access && trainer_table_read))
        else $error("known table: register block and trainer request in one cycle");

endmodule
