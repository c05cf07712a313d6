// Group buffer

module dfe_group_buffer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        write_enable,
    input  wire [11:0] write_address,
    input  wire [63:0] write_data,

    input  wire        ahead_read,
    input  wire [11:0] ahead_address,

    input  wire        trainer_read,
    input  wire [11:0] trainer_read_address,

    output reg  [63:0] read_data,
    output reg         read_valid,
    output wire        busy,

    input  wire        bist_en,
    input  wire [3:0]  bist_men,
    input  wire [3:0]  bist_wen,
    input  wire [3:0]  bist_ren,
    input  wire [9:0]  bist_addr,
    input  wire [63:0] bist_wdata,
    input  wire [63:0] bist_wmask
);

    reg  [3:0]  bank_men;
    reg         bank_wen;
    reg  [9:0]  bank_addr;
    reg  [63:0] bank_din;
    reg  [3:0]  read_pending;
    reg         functional_pending;
    reg  [1:0]  last_bank;
    wire [63:0] capture [0:3];
    wire        din_clk;

    // Pick the one request of this cycle
    wire        request = write_enable | ahead_read | trainer_read;
    wire [11:0] address = write_enable ? write_address
                        : ahead_read   ? ahead_address
                        :                trainer_read_address;

    assign busy = request | (|bank_men) | functional_pending;

    // Register the request beside the banks
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_men  <= 4'd0;
            bank_wen  <= 1'b0;
            bank_addr <= 10'd0;
        end else begin
            bank_men[0] <= request & (address[11:10] == 2'd0);
            bank_men[1] <= request & (address[11:10] == 2'd1);
            bank_men[2] <= request & (address[11:10] == 2'd2);
            bank_men[3] <= request & (address[11:10] == 2'd3);
            bank_wen    <= write_enable;
            if (request)
                bank_addr <= address[9:0];
        end
    end

    dfe_clock_gate u_din_gate (
        .clk       (clk),
        .enable    (write_enable),
        .scan_en   (scan_en),
        .gated_clk (din_clk)
    );

    always @(posedge din_clk) begin
        bank_din <= write_data;
    end

    // Place the four banks, each with its DOUT capture register
    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : bank
            wire [63:0] dout;
            wire        capture_clk;
            reg  [63:0] word;

            dfe_sram_1p_1024x64 u_ram (
                .clk       (clk),
                .men       (bank_men[index]),
                .wen       (bank_wen),
                .ren       (~bank_wen),
                .addr      (bank_addr),
                .din       (bank_din),
                .dout      (dout),
                .bist_en   (bist_en),
                .bist_men  (bist_men[index]),
                .bist_wen  (bist_wen[index]),
                .bist_ren  (bist_ren[index]),
                .bist_addr (bist_addr),
                .bist_din  (bist_wdata),
                .bist_bm   (bist_wmask)
            );

            // Capture DOUT and nothing else in this cycle, since the read ends late in it
            dfe_clock_gate u_capture_gate (
                .clk       (clk),
                .enable    (read_pending[index]),
                .scan_en   (scan_en),
                .gated_clk (capture_clk)
            );

            always @(posedge capture_clk) begin
                word <= dout;
            end

            assign capture[index] = word;
        end
    endgenerate

    // Note every read a bank takes, functional or BIST
    wire [3:0] functional_read = bank_men & {4{~bank_wen}};
    wire [3:0] bist_read       = {4{bist_en}} & bist_men & bist_ren;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending       <= 4'd0;
            functional_pending <= 1'b0;
            read_valid         <= 1'b0;
        end else begin
            read_pending       <= functional_read | bist_read;
            functional_pending <= |functional_read;
            read_valid         <= functional_pending;
        end
    end

    // Steer the read mux to the bank that was read last
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            last_bank <= 2'd0;
        else if (|read_pending)
            last_bank <= {read_pending[3] | read_pending[2], read_pending[3] | read_pending[1]};
    end

    always @(*) begin
        read_data = capture[last_bank];
    end

    // Check that each request has its own cycle
    one_request: assert property (@(posedge clk) $onehot0({write_enable, ahead_read, trainer_read}))
        else $error("group buffer: two requests in one cycle");

endmodule
