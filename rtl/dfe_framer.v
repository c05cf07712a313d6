// Input framer

module dfe_framer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        in_valid,
    input  wire [9:0]  in_symbol,
    input  wire        in_seg_sync,
    input  wire        in_group_start,

    input  wire        run,
    input  wire        start,
    input  wire [10:0] seg_length,

    output reg         slot_start,
    output reg  [9:0]  symbol_sample,
    output reg  [23:0] symbol_index,
    output reg         symbol_seg_start,
    output reg         symbol_group_start,
    output reg  [23:0] group_index,
    output reg  [7:0]  group_count,
    output reg         in_group,
    output reg         group_broken,
    output reg  [11:0] symbol_address,
    output reg  [2:0]  symbol_position,

    output reg         write_enable,
    output reg  [11:0] write_address,
    output wire [63:0] write_data,

    output reg         ahead_read,
    output reg  [11:0] ahead_address,
    output reg  [2:0]  ahead_position,

    output reg         decide_valid,
    output reg  [23:0] decide_index,
    output reg         filled,

    output reg         sync_error_event,
    output reg         spacing_error_event
);

    localparam [3:0] MIN_SPACING = 4'd9;
    localparam [2:0] NO_START    = 3'd7;

    // Register the pins as the first flops behind them
    reg       pin_valid;
    reg [9:0] pin_symbol;
    reg       pin_seg_sync;
    reg       pin_group_start;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_valid       <= 1'b0;
            pin_symbol      <= 10'd0;
            pin_seg_sync    <= 1'b0;
            pin_group_start <= 1'b0;
        end else begin
            pin_valid       <= in_valid;
            pin_symbol      <= in_symbol;
            pin_seg_sync    <= in_seg_sync;
            pin_group_start <= in_group_start;
        end
    end

    // Derive the segment sizes once, since seg_length only moves while stopped
    reg [14:0] fill_target;
    reg [14:0] ahead_threshold;
    reg [11:0] ahead_offset;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_target     <= 15'd0;
            ahead_threshold <= 15'd0;
            ahead_offset    <= 12'd0;
        end else begin
            fill_target     <= {seg_length, 4'd0} + {1'b0, seg_length, 3'd0};
            ahead_threshold <= {seg_length, 4'd0} + {1'b0, seg_length, 3'd0} - 15'd19;
            ahead_offset    <= {seg_length[9:0], 2'd0} - 12'd3;
        end
    end

    // Accept a symbol at least nine cycles after the previous one
    reg  [3:0] since_accept;
    wire       offered = pin_valid & run & ~start;
    wire       spaced  = (since_accept == MIN_SPACING);
    wire       accept  = offered & spaced;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            since_accept        <= MIN_SPACING;
            spacing_error_event <= 1'b0;
        end else begin
            spacing_error_event <= offered & ~spaced;
            if (start || accept)
                since_accept <= start ? MIN_SPACING : 4'd1;
            else if (!spaced)
                since_accept <= since_accept + 4'd1;
        end
    end

    // Work out the position of the accepted symbol
    reg         locked;
    reg  [10:0] position;
    reg  [23:0] next_index;
    reg  [11:0] word;
    reg  [2:0]  word_position;
    reg  [11:0] ahead_word;
    reg  [14:0] fill_count;
    reg  [23:0] next_decide;

    wire        sync       = pin_seg_sync | pin_group_start;
    wire        at_zero    = (position == 11'd0);
    wire        seg_start  = sync | (locked & at_zero);
    wire        misplaced  = sync & locked & ~at_zero;
    wire [10:0] this_place = seg_start ? 11'd0 : position;
    wire [10:0] next_place = (this_place + 11'd1 == seg_length) ? 11'd0 : this_place + 11'd1;
    wire        word_end   = (word_position == 3'd5);
    wire        full       = (fill_count == fill_target);
    wire        reach      = (fill_count >= ahead_threshold);
    wire        step       = start | accept;
    wire        state_clk;

    dfe_clock_gate u_state_gate (
        .clk       (clk),
        .enable    (step),
        .scan_en   (scan_en),
        .gated_clk (state_clk)
    );

    // Keep the counters and report the symbol for its slot
    always @(posedge state_clk or negedge rst_n) begin
        if (!rst_n) begin
            locked             <= 1'b0;
            position           <= 11'd0;
            next_index         <= 24'd0;
            word               <= 12'd0;
            word_position      <= 3'd0;
            ahead_word         <= 12'd0;
            fill_count         <= 15'd0;
            next_decide        <= 24'd0;
            symbol_sample      <= 10'd0;
            symbol_index       <= 24'd0;
            symbol_seg_start   <= 1'b0;
            symbol_group_start <= 1'b0;
            group_index        <= 24'd0;
            group_count        <= 8'd0;
            in_group           <= 1'b0;
            group_broken       <= 1'b0;
            symbol_address     <= 12'd0;
            symbol_position    <= 3'd0;
            ahead_address      <= 12'd0;
            ahead_position     <= 3'd0;
            decide_valid       <= 1'b0;
            decide_index       <= 24'd0;
            filled             <= 1'b0;
        end else if (start) begin
            locked             <= 1'b0;
            position           <= 11'd0;
            next_index         <= 24'd0;
            word               <= 12'd0;
            word_position      <= 3'd0;
            ahead_word         <= 12'd0 - ahead_offset;
            fill_count         <= 15'd0;
            next_decide        <= 24'd0;
            group_index        <= 24'd0;
            group_count        <= 8'd0;
            in_group           <= 1'b0;
            group_broken       <= 1'b0;
            decide_valid       <= 1'b0;
            filled             <= 1'b0;
        end else begin
            locked             <= locked | sync;
            position           <= next_place;
            next_index         <= next_index + 24'd1;
            word_position      <= word_end ? 3'd0 : word_position + 3'd1;
            if (word_end) begin
                word       <= word + 12'd1;
                ahead_word <= ahead_word + 12'd1;
            end
            if (!full)
                fill_count <= fill_count + 15'd1;
            if (full)
                next_decide <= next_decide + 24'd1;

            symbol_sample      <= pin_symbol;
            symbol_index       <= next_index;
            symbol_seg_start   <= seg_start;
            symbol_group_start <= pin_group_start;
            symbol_address     <= word;
            symbol_position    <= word_position;
            ahead_address      <= word_end ? ahead_word + 12'd1 : ahead_word;
            ahead_position     <= word_end ? 3'd0 : word_position + 3'd1;
            decide_valid       <= full;
            decide_index       <= next_decide;
            filled             <= filled | full;

            if (pin_group_start) begin
                group_index  <= next_index;
                group_count  <= group_count + 8'd1;
                in_group     <= 1'b1;
                group_broken <= 1'b0;
            end else if (misplaced) begin
                group_broken <= 1'b1;
            end
        end
    end

    // Time the slot, its requests and the sync error
    reg ahead_wanted;
    reg ahead_stage_1;
    reg ahead_stage_2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_start       <= 1'b0;
            sync_error_event <= 1'b0;
            ahead_wanted     <= 1'b0;
            ahead_stage_1    <= 1'b0;
            ahead_stage_2    <= 1'b0;
            write_enable     <= 1'b0;
            ahead_read       <= 1'b0;
        end else begin
            slot_start       <= accept;
            sync_error_event <= accept & misplaced;
            if (accept)
                ahead_wanted <= reach;
            ahead_stage_1    <= slot_start & run;
            ahead_stage_2    <= ahead_stage_1 & run;
            write_enable     <= slot_start & run & (symbol_position == 3'd5);
            ahead_read       <= ahead_stage_2 & run & ahead_wanted;
        end
    end

    // Pack six samples and the segment start code into the write word
    reg [2:0] start_code;
    reg       start_is_group;
    wire      address_clk;
    wire      code_clk;

    genvar place;
    generate
        for (place = 0; place < 6; place = place + 1) begin : pack
            localparam [2:0] PLACE = place;
            wire      sample_clk;
            reg [9:0] sample;

            dfe_clock_gate u_sample_gate (
                .clk       (clk),
                .enable    (slot_start & (symbol_position == PLACE)),
                .scan_en   (scan_en),
                .gated_clk (sample_clk)
            );

            always @(posedge sample_clk) begin
                sample <= symbol_sample;
            end

            assign write_data[10 * place +: 10] = sample;
        end
    endgenerate

    dfe_clock_gate u_code_gate (
        .clk       (clk),
        .enable    (slot_start & (symbol_seg_start | (symbol_position == 3'd0))),
        .scan_en   (scan_en),
        .gated_clk (code_clk)
    );

    always @(posedge code_clk or negedge rst_n) begin
        if (!rst_n) begin
            start_code     <= NO_START;
            start_is_group <= 1'b0;
        end else if (symbol_seg_start) begin
            start_code     <= symbol_position;
            start_is_group <= symbol_group_start;
        end else begin
            start_code     <= NO_START;
            start_is_group <= 1'b0;
        end
    end

    assign write_data[62:60] = start_code;
    assign write_data[63]    = start_is_group;

    // Address the write with the word of the slot
    dfe_clock_gate u_address_gate (
        .clk       (clk),
        .enable    (slot_start),
        .scan_en   (scan_en),
        .gated_clk (address_clk)
    );

    always @(posedge address_clk) begin
        write_address <= symbol_address;
    end

endmodule
