// Trainer run control
module dfe_trainer_control #(
    parameter FB_TAPS = 96
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        run,
    input  wire        start,
    input  wire [10:0] seg_length,

    input  wire        slot_start,
    input  wire [23:0] symbol_index,
    input  wire        symbol_group_start,
    input  wire [23:0] group_index,
    input  wire  [7:0] group_count,
    input  wire        group_broken,
    input  wire [11:0] symbol_address,
    input  wire  [2:0] symbol_position,

    input  wire        pass_allow,
    input  wire        step_busy,

    output reg         replay_read,
    output reg  [11:0] replay_address,
    input  wire [63:0] buffer_data,

    output reg         table_read,
    output reg   [8:0] table_address,
    input  wire [63:0] table_data,

    output wire        pass_go,
    output wire  [1:0] pass_mode,
    output wire  [7:0] pass_target,
    output wire        pass_parity,
    output wire        pass_error,
    output wire  [9:0] pass_sample,
    output wire  [2:0] pass_level,
    output reg   [2:0] pass_history_level,
    input  wire        round_done,

    output reg         estimate_done,
    output reg         estimate_set,
    output wire [23:0] estimate_start,
    output wire [23:0] estimate_first,
    output wire  [7:0] estimate_group,
    output wire [13:0] estimate_count,

    output reg  [15:0] sequences_trained,
    output reg  [15:0] sequences_lost
);

    localparam [2:0] STATE_IDLE = 3'd0;
    localparam [2:0] STATE_FETCH = 3'd1;
    localparam [2:0] STATE_WAIT = 3'd2;
    localparam [2:0] STATE_COLLECT = 3'd3;
    localparam [2:0] STATE_RUN = 3'd4;

    localparam [1:0] MODE_HOLD = 2'd0;
    localparam [1:0] MODE_UPDATE = 2'd1;
    localparam [1:0] MODE_LOAD = 2'd2;
    localparam [1:0] MODE_ROUND = 2'd3;

    localparam [13:0] UPDATE_FIRST = FB_TAPS + 2;

    // count the cycles of a slot
    reg [3:0] slot_cycle;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_cycle <= 4'd15;
        end else if (start) begin
            slot_cycle <= 4'd15;
        end else if (slot_start) begin
            slot_cycle <= 4'd1;
        end else if (slot_cycle != 4'd15) begin
            slot_cycle <= slot_cycle + 4'd1;
        end
    end

    // hold the header of the current table entry
    reg  [31:0] header;
    reg  [18:0] segment_offset;
    reg  [10:0] entry_words;
    wire  [7:0] header_segment = header[7:0];
    wire  [9:0] header_first = header[17:8];
    wire [13:0] header_count = header[31:18];

    // divide by 21 with a reciprocal, exact for every 14-bit count
    wire [10:0] level_words = 11'(((30'(header_count) + 30'd20) * 30'd24967) >> 19);

    always @(posedge clk) begin
        segment_offset <= {11'd0, header_segment} * {8'd0, seg_length};
        entry_words <= 11'd1 + level_words;
    end

    // place the sequence in the symbol stream
    wire [23:0] segment_index = group_index + {5'd0, segment_offset};
    wire [23:0] first_index = segment_index + {14'd0, header_first};
    wire [23:0] first_distance = symbol_index - first_index;
    wire        first_passed = (first_distance != 24'd0) & ~first_distance[23];

    // run state
    reg  [2:0] state;
    reg [10:0] pointer;
    reg  [1:0] effect_wait;
    reg        run_group_seen;
    reg [23:0] sequence_first;
    reg [23:0] sequence_start;
    reg  [7:0] sequence_group;
    reg [13:0] sequence_count;
    reg [23:0] ready_index;
    reg        header_wanted;
    reg  [3:0] prime_left;
    reg [14:0] pass_number;
    reg        pass_second;
    reg        estimate_target;
    reg        estimate_started;
    reg  [1:0] end_wait;
    reg        load_pending;
    reg        level_wanted;
    reg        replay_wanted;

    wire in_run = state == STATE_RUN;
    wire passes_left = pass_number <= {1'b0, sequence_count} + 15'd2;
    wire estimate_pass = pass_number == {1'b0, sequence_count} + 15'd2;
    wire run_ready = in_run & (prime_left == 4'd0) & passes_left & ~estimate_started;
    wire train_go = slot_start & run_ready & ~pass_second & ~step_busy & pass_allow;
    wire load_go = slot_start & load_pending;
    wire run_end = slot_start & in_run & estimate_started & (end_wait == 2'd1);

    assign pass_go = train_go | load_go;

    // work through one slot's events in order
    reg  [2:0] next_state;
    reg [10:0] next_pointer;
    reg  [1:0] next_effect_wait;
    reg        next_header_wanted;
    reg        lost_event;
    reg        trained_event;
    reg        collect_event;
    reg        ready_event;

    always @(*) begin
        next_state = state;
        next_pointer = pointer;
        next_effect_wait = (effect_wait != 2'd0) ? effect_wait - 2'd1 : 2'd0;
        next_header_wanted = 1'b0;
        lost_event = 1'b0;
        trained_event = 1'b0;
        collect_event = 1'b0;
        ready_event = 1'b0;

        // take group starts, broken groups and the end of a run
        if (in_run) begin
            if (run_end) begin
                trained_event = 1'b1;
                if (run_group_seen | symbol_group_start) begin
                    next_state = STATE_FETCH;
                    next_pointer = 11'd0;
                    next_effect_wait = 2'd2;
                    next_header_wanted = 1'b1;
                end else if (group_broken) begin
                    next_state = STATE_IDLE;
                end else begin
                    next_state = STATE_FETCH;
                    next_pointer = pointer + entry_words;
                    next_effect_wait = 2'd2;
                    next_header_wanted = 1'b1;
                end
            end
        end else if (symbol_group_start) begin
            lost_event = (state == STATE_WAIT) | (state == STATE_COLLECT);
            next_state = STATE_FETCH;
            next_pointer = 11'd0;
            next_effect_wait = 2'd2;
            next_header_wanted = 1'b1;
        end else if (group_broken && state != STATE_IDLE) begin
            lost_event = (state == STATE_WAIT) | (state == STATE_COLLECT);
            next_state = STATE_IDLE;
        end

        // let the header take effect two slots after its event
        if (next_state == STATE_FETCH && effect_wait == 2'd1 && !next_header_wanted) begin
            if (pointer[10:9] != 2'd0 || header_count == 14'd0) begin
                next_state = STATE_IDLE;
            end else if (first_passed) begin
                lost_event = 1'b1;
                next_pointer = pointer + entry_words;
                next_effect_wait = 2'd2;
                next_header_wanted = 1'b1;
            end else begin
                next_state = STATE_WAIT;
            end
        end

        // find the first symbol and the end of the sequence
        if (next_state == STATE_WAIT && symbol_index == (state == STATE_WAIT ? sequence_first : first_index)) begin
            next_state = STATE_COLLECT;
            collect_event = 1'b1;
        end
        if (next_state == STATE_COLLECT && state == STATE_COLLECT && symbol_index == ready_index) begin
            next_state = STATE_RUN;
            ready_event = 1'b1;
        end
    end

    // apply the slot's events
    wire fetch_event = (next_state == STATE_WAIT || collect_event) && state == STATE_FETCH;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            pointer <= 11'd0;
            effect_wait <= 2'd0;
            header_wanted <= 1'b0;
            run_group_seen <= 1'b0;
            sequences_trained <= 16'd0;
            sequences_lost <= 16'd0;
        end else if (start) begin
            state <= STATE_IDLE;
            pointer <= 11'd0;
            effect_wait <= 2'd0;
            header_wanted <= 1'b0;
            run_group_seen <= 1'b0;
            sequences_trained <= 16'd0;
            sequences_lost <= 16'd0;
        end else begin
            if (slot_start && next_header_wanted) begin
                header_wanted <= 1'b1;
            end else if (table_read && read_is_header) begin
                header_wanted <= 1'b0;
            end
            if (slot_start) begin
                state <= next_state;
                pointer <= next_pointer;
                effect_wait <= next_effect_wait;
                if (lost_event) begin
                    sequences_lost <= sequences_lost + 16'd1;
                end
                if (trained_event) begin
                    sequences_trained <= sequences_trained + 16'd1;
                end
                if (ready_event) begin
                    run_group_seen <= 1'b0;
                end else if (in_run && symbol_group_start) begin
                    run_group_seen <= 1'b1;
                end
            end
        end
    end

    // record the sequence when its header takes effect
    always @(posedge clk) begin
        if (slot_start && fetch_event) begin
            sequence_first <= first_index;
            sequence_start <= segment_index;
            sequence_group <= group_count;
            sequence_count <= header_count;
            ready_index <= first_index + {10'd0, header_count} + 24'd23;
        end
    end

    // read headers and level words from the table
    reg  [2:0] table_pending;
    reg  [2:0] table_is_header;
    reg        read_is_header;
    reg  [8:0] level_address;
    reg [62:0] level_word;
    reg  [4:0] level_position;
    wire       table_request = run & ~start & ~table_read & (header_wanted | level_wanted);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_read <= 1'b0;
            table_pending <= 3'd0;
            read_is_header <= 1'b0;
            table_is_header <= 3'd0;
        end else begin
            table_read <= table_request;
            table_pending <= {table_pending[1:0], table_read};
            if (table_request) begin
                read_is_header <= header_wanted;
            end
            table_is_header <= {table_is_header[1:0], read_is_header};
        end
    end

    always @(posedge clk) begin
        if (table_request) begin
            table_address <= header_wanted ? pointer[8:0] : level_address;
        end
        if (table_pending[2] && table_is_header[2]) begin
            header <= table_data[31:0];
        end
    end

    // keep the sample and level of the next pass
    reg [63:0] replay_word;
    reg  [2:0] replay_position;
    reg  [2:0] replay_pending;

    assign pass_sample = replay_word[10 * replay_position +: 10];
    assign pass_level = level_word[3 * level_position +: 3];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level_wanted <= 1'b0;
            replay_wanted <= 1'b0;
            replay_read <= 1'b0;
            replay_pending <= 3'd0;
        end else if (start) begin
            level_wanted <= 1'b0;
            replay_wanted <= 1'b0;
            replay_read <= 1'b0;
            replay_pending <= 3'd0;
        end else begin
            replay_read <= run & replay_wanted & in_run & (slot_cycle == 4'd4);
            replay_pending <= {replay_pending[1:0], replay_read};
            if (slot_start && ready_event) begin
                level_wanted <= 1'b1;
                replay_wanted <= 1'b1;
            end else begin
                if (table_read && !read_is_header) begin
                    level_wanted <= 1'b0;
                end else if (train_go && level_position == 5'd20) begin
                    level_wanted <= 1'b1;
                end
                if (replay_read) begin
                    replay_wanted <= 1'b0;
                end else if (train_go && replay_position == 3'd5) begin
                    replay_wanted <= 1'b1;
                end
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            replay_position <= 3'd0;
            level_position <= 5'd0;
        end else begin
            if (slot_start && collect_event) begin
                replay_position <= symbol_position;
            end else if (train_go) begin
                replay_position <= (replay_position == 3'd5) ? 3'd0 : replay_position + 3'd1;
            end
            if (slot_start && ready_event) begin
                level_position <= 5'd0;
            end else if (train_go) begin
                level_position <= (level_position == 5'd20) ? 5'd0 : level_position + 5'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (slot_start && collect_event) begin
            replay_address <= symbol_address + 12'd3;
        end else if (replay_read) begin
            replay_address <= replay_address + 12'd1;
        end
        if (slot_start && ready_event) begin
            level_address <= pointer[8:0] + 9'd1;
        end else if (table_read && !read_is_header) begin
            level_address <= level_address + 9'd1;
        end
        if (train_go) begin
            pass_history_level <= pass_level;
        end
    end

    // capture replay and level words behind their own gates
    wire replay_clk;
    wire level_clk;

    dfe_clock_gate u_replay_gate (
        .clk       (clk),
        .enable    (replay_pending[2]),
        .scan_en   (scan_en),
        .gated_clk (replay_clk)
    );

    dfe_clock_gate u_level_gate (
        .clk       (clk),
        .enable    (table_pending[2] & ~table_is_header[2]),
        .scan_en   (scan_en),
        .gated_clk (level_clk)
    );

    always @(posedge replay_clk) begin
        replay_word <= buffer_data;
    end

    // bit 63 of a level word is always 0
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused_table_bit = table_data[63];
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge level_clk) begin
        level_word <= table_data[62:0];
    end

    // step through the passes of a run
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prime_left <= 4'd0;
            pass_number <= 15'd0;
            pass_second <= 1'b0;
            estimate_started <= 1'b0;
            end_wait <= 2'd0;
            load_pending <= 1'b0;
            estimate_target <= 1'b0;
            estimate_done <= 1'b0;
        end else if (start) begin
            prime_left <= 4'd0;
            pass_number <= 15'd0;
            pass_second <= 1'b0;
            estimate_started <= 1'b0;
            end_wait <= 2'd0;
            load_pending <= 1'b1;
            estimate_target <= 1'b0;
            estimate_done <= 1'b0;
        end else begin
            estimate_done <= round_done;
            if (slot_start) begin
                load_pending <= 1'b0;
                pass_second <= pass_go;
                if (ready_event) begin
                    prime_left <= 4'd8;
                    pass_number <= 15'd0;
                    estimate_started <= 1'b0;
                end else if (prime_left != 4'd0) begin
                    prime_left <= prime_left - 4'd1;
                end
                if (train_go) begin
                    pass_number <= pass_number + 15'd1;
                    if (estimate_pass) begin
                        estimate_started <= 1'b1;
                        end_wait <= 2'd2;
                    end
                end else if (end_wait != 2'd0) begin
                    end_wait <= end_wait - 2'd1;
                end
                if (run_end) begin
                    estimate_started <= 1'b0;
                end
            end
            if (round_done) begin
                estimate_target <= ~estimate_target;
            end
        end
    end

    // describe the pass that starts in this slot
    assign pass_mode = load_go ? MODE_LOAD :
                       estimate_pass ? MODE_ROUND :
                       (pass_number >= {1'b0, UPDATE_FIRST}) ? MODE_UPDATE : MODE_HOLD;
    assign pass_target = load_go ? 8'd0 : (estimate_pass ? {1'b0, estimate_target, ~estimate_target, 5'd0} : 8'd0);
    assign pass_parity = pass_number[0];
    assign pass_error = ~load_go & (pass_number < {1'b0, sequence_count});

    // publish the finished estimate
    // The sequence record holds until the next header takes effect, two slots after estimate_done at the earliest.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            estimate_set <= 1'b0;
        end else if (round_done) begin
            estimate_set <= estimate_target;
        end
    end

    assign estimate_start = sequence_start;
    assign estimate_first = sequence_first;
    assign estimate_group = sequence_group;
    assign estimate_count = sequence_count;

endmodule
