// Tap banks
module dfe_tap_banks (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         trainer_read,
    input  wire   [7:0] trainer_read_address,
    input  wire         trainer_write,
    input  wire   [7:0] trainer_write_address,
    input  wire [127:0] trainer_write_data,

    input  wire         interp_read,
    input  wire   [7:0] interp_read_address,
    input  wire         interp_write,
    input  wire   [7:0] interp_write_address,
    input  wire [127:0] interp_write_data,

    output wire [127:0] read_data,
    output wire         read_valid,

    input  wire         bist_en,
    input  wire   [3:0] a_bist_men,
    input  wire   [3:0] a_bist_wen,
    input  wire   [3:0] a_bist_ren,
    input  wire   [7:0] a_bist_addr,
    input  wire  [31:0] a_bist_din,
    input  wire  [31:0] a_bist_bm,
    input  wire   [3:0] b_bist_men,
    input  wire   [3:0] b_bist_wen,
    input  wire   [3:0] b_bist_ren,
    input  wire   [7:0] b_bist_addr,
    input  wire  [31:0] b_bist_din,
    input  wire  [31:0] b_bist_bm,
    output wire [127:0] b_read_data,
    output wire         busy
);

    // register the port requests beside the macros
    reg         a_enable;
    reg   [7:0] a_address;
    reg         b_enable;
    reg   [7:0] b_address;
    reg [127:0] b_data;
    reg         a_pending;
    reg         b_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_enable <= 1'b0;
            b_enable <= 1'b0;
            a_pending <= 1'b0;
            b_pending <= 1'b0;
        end else begin
            a_enable <= trainer_read | interp_read;
            b_enable <= trainer_write | interp_write;
            a_pending <= a_enable | (bist_en & |(a_bist_men & a_bist_ren));
            b_pending <= bist_en & |(b_bist_men & b_bist_ren);
        end
    end

    wire request_clk;

    dfe_clock_gate u_request_gate (
        .clk       (clk),
        .enable    (trainer_read | interp_read | trainer_write | interp_write),
        .scan_en   (scan_en),
        .gated_clk (request_clk)
    );

    always @(posedge request_clk) begin
        a_address <= trainer_read ? trainer_read_address : interp_read_address;
        b_address <= trainer_write ? trainer_write_address : interp_write_address;
        b_data <= trainer_write ? trainer_write_data : interp_write_data;
    end

    // capture read data at the macro pins
    wire [127:0] a_dout;
    wire [127:0] b_dout;
    reg  [127:0] a_capture;
    reg  [127:0] b_capture;
    wire         a_capture_clk;
    wire         b_capture_clk;

    dfe_clock_gate u_a_capture_gate (
        .clk       (clk),
        .enable    (a_pending),
        .scan_en   (scan_en),
        .gated_clk (a_capture_clk)
    );

    dfe_clock_gate u_b_capture_gate (
        .clk       (clk),
        .enable    (b_pending),
        .scan_en   (scan_en),
        .gated_clk (b_capture_clk)
    );

    always @(posedge a_capture_clk) begin
        a_capture <= a_dout;
    end

    always @(posedge b_capture_clk) begin
        b_capture <= b_dout;
    end

    reg a_capture_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_capture_valid <= 1'b0;
        end else begin
            a_capture_valid <= a_pending & ~bist_en;
        end
    end

    assign busy = trainer_read | interp_read | trainer_write | interp_write | a_enable | b_enable | a_pending;
    assign read_data = a_capture;
    assign read_valid = a_capture_valid;
    assign b_read_data = b_capture;

    // place the four macros
    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : ram
            dfe_sram_2p_256x32 u_ram (
                .clk         (clk),
                .a_men       (a_enable),
                .a_wen       (1'b0),
                .a_ren       (a_enable),
                .a_addr      (a_address),
                .a_din       (32'd0),
                .a_dout      (a_dout[32 * bank +: 32]),
                .b_men       (b_enable),
                .b_wen       (b_enable),
                .b_ren       (1'b0),
                .b_addr      (b_address),
                .b_din       (b_data[32 * bank +: 32]),
                .b_dout      (b_dout[32 * bank +: 32]),
                .bist_en     (bist_en),
                .a_bist_men  (a_bist_men[bank]),
                .a_bist_wen  (a_bist_wen[bank]),
                .a_bist_ren  (a_bist_ren[bank]),
                .a_bist_addr (a_bist_addr),
                .a_bist_din  (a_bist_din),
                .a_bist_bm   (a_bist_bm),
                .b_bist_men  (b_bist_men[bank]),
                .b_bist_wen  (b_bist_wen[bank]),
                .b_bist_ren  (b_bist_ren[bank]),
                .b_bist_addr (b_bist_addr),
                .b_bist_din  (b_bist_din),
                .b_bist_bm   (b_bist_bm)
            );
        end
    endgenerate

`ifndef SYNTHESIS
    // check the fixed port schedule
    // Case equality keeps the checks quiet while the request flops are still unknown before the reset.
    a_port_one_user: assert property (@(posedge clk) !(trainer_read === 1'b1 && interp_read === 1'b1))
        else $error("tap banks: port A requested by trainer and interpolator in one cycle");

    b_port_one_user: assert property (@(posedge clk) !(trainer_write === 1'b1 && interp_write === 1'b1))
        else $error("tap banks: port B requested by trainer and interpolator in one cycle");

    row_read_while_written: assert property (@(posedge clk) !(a_enable === 1'b1 && b_enable === 1'b1 && a_address === b_address))
        else $error("tap banks: row %0d read on port A while written on port B", a_address);

    no_request_in_bist: assert property (@(posedge clk) !(bist_en === 1'b1 && (trainer_read === 1'b1 || interp_read === 1'b1 || trainer_write === 1'b1 || interp_write === 1'b1)))
        else $error("tap banks: functional request while BIST is enabled");
`endif

endmodule
