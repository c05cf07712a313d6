// Memory test port

module dfe_test_port (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         mbist_en,
    input  wire [3:0]   mbist_select,
    input  wire [9:0]   mbist_addr,
    input  wire [63:0]  mbist_wdata,
    input  wire [63:0]  mbist_wmask,
    input  wire         mbist_men,
    input  wire         mbist_wen,
    input  wire         mbist_ren,
    output reg  [63:0]  mbist_rdata,

    output reg          bist_en,
    output wire [12:0]  bist_men,
    output wire [12:0]  bist_wen,
    output wire [12:0]  bist_ren,
    output wire [9:0]   bist_addr,
    output wire [63:0]  bist_wdata,
    output wire [63:0]  bist_wmask,

    input  wire [63:0]  buffer_data,
    input  wire [63:0]  table_data,
    input  wire [127:0] bank_a_data,
    input  wire [127:0] bank_b_data,

    input  wire         functional_busy,
    output reg          bist_entry,
    output wire         bist_active
);

    localparam [2:0] MODE_FUNCTIONAL = 3'd0;
    localparam [2:0] MODE_DRAIN      = 3'd1;
    localparam [2:0] MODE_SETTLE     = 3'd2;
    localparam [2:0] MODE_HOLD       = 3'd3;
    localparam [2:0] MODE_TEST       = 3'd4;
    localparam [2:0] MODE_STOP       = 3'd5;
    localparam [2:0] MODE_LEAVE      = 3'd6;
    localparam [2:0] MODE_RESUME     = 3'd7;

    reg  [2:0]  mode;
    reg         enable_seen;
    reg  [3:0]  select_seen;
    reg         men_seen;
    reg         wen_seen;
    reg         ren_seen;
    reg  [9:0]  addr_seen;
    reg  [63:0] wdata_seen;
    reg  [63:0] wmask_seen;
    reg  [1:0]  idle_count;
    reg         busy_seen;
    reg  [3:0]  select_delayed;
    reg  [3:0]  select_capture;
    reg  [1:0]  read_stage;
    wire        data_clk;

    // Register the control pins at the edge
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_seen <= 1'b0;
            select_seen <= 4'd0;
            men_seen    <= 1'b0;
            wen_seen    <= 1'b0;
            ren_seen    <= 1'b0;
        end else begin
            enable_seen <= mbist_en;
            select_seen <= mbist_select;
            men_seen    <= mbist_men;
            wen_seen    <= mbist_wen;
            ren_seen    <= mbist_ren;
        end
    end

    // Register address and data pins, clocked only while the port is in use
    dfe_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (mbist_en | enable_seen),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
    );

    always @(posedge data_clk) begin
        addr_seen  <= mbist_addr;
        wdata_seen <= mbist_wdata;
        wmask_seen <= mbist_wmask;
    end

    // Register the busy flags of the units, which arrive late from all over the block
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            busy_seen <= 1'b1;
        else
            busy_seen <= functional_busy;
    end

    // Sequence BIST_EN with every memory enable low the cycle before and after it moves
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode             <= MODE_FUNCTIONAL;
            bist_en          <= 1'b0;
            bist_entry       <= 1'b0;
            idle_count       <= 2'd0;
        end else begin
            bist_entry       <= 1'b0;
            case (mode)
                MODE_FUNCTIONAL: begin
                    if (enable_seen) begin
                        bist_entry <= 1'b1;
                        idle_count <= 2'd0;
                        mode       <= MODE_DRAIN;
                    end
                end
                MODE_DRAIN: begin
                    if (busy_seen)
                        idle_count <= 2'd0;
                    else if (idle_count != 2'd2)
                        idle_count <= idle_count + 2'd1;
                    else begin
                        bist_en <= 1'b1;
                        mode    <= MODE_SETTLE;
                    end
                end
                MODE_SETTLE: begin
                    mode <= MODE_HOLD;
                end
                MODE_HOLD: begin
                    mode <= MODE_TEST;
                end
                MODE_TEST: begin
                    if (!enable_seen)
                        mode <= MODE_STOP;
                end
                MODE_STOP: begin
                    mode <= MODE_LEAVE;
                end
                MODE_LEAVE: begin
                    bist_en <= 1'b0;
                    mode    <= MODE_RESUME;
                end
                default: begin
                    mode <= MODE_FUNCTIONAL;
                end
            endcase
        end
    end

    assign bist_active = (mode != MODE_FUNCTIONAL);

    // Drive the selected macro port only inside the test window
    wire test_window = (mode == MODE_TEST) & enable_seen;

    genvar port;
    generate
        for (port = 0; port < 13; port = port + 1) begin : drive
            localparam [3:0] INDEX = port;
            wire chosen = test_window & (select_seen == INDEX);
            assign bist_men[port] = chosen & men_seen;
            assign bist_wen[port] = chosen & wen_seen;
            assign bist_ren[port] = chosen & ren_seen;
        end
    endgenerate

    assign bist_addr = addr_seen;
    assign bist_wdata = wdata_seen;
    assign bist_wmask = wmask_seen;

    // Follow a read to the cycle in which the capture registers hold its word
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_delayed <= 4'd0;
            select_capture <= 4'd0;
            read_stage     <= 2'd0;
        end else begin
            select_delayed <= select_seen;
            select_capture <= select_delayed;
            read_stage     <= {read_stage[0], test_window & men_seen & ren_seen & (select_seen < 4'd13)};
        end
    end

    // Return the captured word through one output register
    reg [63:0] read_word;

    always @(*) begin
        case (select_capture)
            4'd0,
            4'd1,
            4'd2,
            4'd3:    read_word = buffer_data;
            4'd4:    read_word = table_data;
            4'd5:    read_word = {32'd0, bank_a_data[31:0]};
            4'd6:    read_word = {32'd0, bank_b_data[31:0]};
            4'd7:    read_word = {32'd0, bank_a_data[63:32]};
            4'd8:    read_word = {32'd0, bank_b_data[63:32]};
            4'd9:    read_word = {32'd0, bank_a_data[95:64]};
            4'd10:   read_word = {32'd0, bank_b_data[95:64]};
            4'd11:   read_word = {32'd0, bank_a_data[127:96]};
            4'd12:   read_word = {32'd0, bank_b_data[127:96]};
            default: read_word = 64'd0;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            mbist_rdata <= 64'd0;
        else if (read_stage[1])
            mbist_rdata <= read_word;
    end

    // Check that no functional access meets a change of BIST_EN
    bist_change_quiet: assert property (@(posedge clk) (bist_en != $past(bist_en)) || ($past(bist_en) != $past(bist_en, 2))
                                        |-> !functional_busy && !$past(functional_busy))
        else $error("test port: functional memory access next to a BIST_EN change");

endmodule
