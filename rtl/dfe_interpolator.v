// Tap interpolator
module dfe_interpolator #(
    // The bank layout alone fixes the rows of each half, so FB_TAPS only keeps the instances alike
    /* verilator lint_off UNUSEDPARAM */
    parameter FB_TAPS = 96
    /* verilator lint_on UNUSEDPARAM */
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         start,
    input  wire  [10:0] seg_length,

    input  wire         slot_start,
    input  wire         decide_valid,
    input  wire  [23:0] decide_index,
    input  wire         ahead_read,
    input  wire   [2:0] ahead_position,
    input  wire  [63:0] buffer_data,

    input  wire         estimate_done,
    input  wire         estimate_set,
    input  wire  [23:0] estimate_start,
    input  wire  [23:0] estimate_first,
    input  wire   [7:0] estimate_group,
    input  wire  [13:0] estimate_count,

    output reg          pass_allow,
    output wire         step_busy,
    output wire         reads_planned,

    output wire         interp_read,
    output wire   [7:0] interp_read_address,
    output wire         interp_write,
    output wire   [7:0] interp_write_address,
    output wire [127:0] interp_write_data,
    input  wire [127:0] bank_data,

    output wire         slot_valid,
    output reg    [9:0] slot_sample,
    output wire         slot_output,
    output wire         slot_seg_sync,
    output wire         slot_group_start,
    output wire         slot_training,

    output reg          update_valid,
    output reg          update_half,
    output reg          update_load,
    output reg  [119:0] update_values
);

    localparam [1:0] ACTION_HOLD = 2'd0;
    localparam [1:0] ACTION_LOAD = 2'd1;
    localparam [1:0] ACTION_ADD = 2'd2;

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

    // take the read-ahead word in cycle 6
    reg [2:0] ahead_pending;
    reg       sample_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ahead_pending <= 3'd0;
            sample_ready <= 1'b0;
        end else if (start) begin
            ahead_pending <= 3'd0;
            sample_ready <= 1'b0;
        end else begin
            ahead_pending <= {ahead_pending[1:0], ahead_read};
            if (ahead_pending[2]) begin
                sample_ready <= 1'b1;
            end else if (slot_start) begin
                sample_ready <= 1'b0;
            end
        end
    end

    wire       ahead_arrives = ahead_pending[2];
    wire       ahead_clk;
    wire [2:0] word_start = buffer_data[62:60];
    wire       arriving_seg = word_start == ahead_position;
    wire       arriving_group = arriving_seg & buffer_data[63];

    dfe_clock_gate u_ahead_gate (
        .clk       (clk),
        .enable    (ahead_arrives),
        .scan_en   (scan_en),
        .gated_clk (ahead_clk)
    );

    always @(posedge ahead_clk) begin
        slot_sample <= buffer_data[10 * ahead_position +: 10];
    end

    assign slot_valid = slot_start & sample_ready;

    // open a segment only a full segment after the last one, or at a group start
    // A misplaced sync would otherwise reserve three more slots, which the table's count limit
    // does not budget for.
    reg [19:0] line_open;
    reg [10:0] open_distance;
    wire       distance_reached = open_distance >= seg_length;
    wire       arriving_opens = arriving_seg & ~line_open[0] & (arriving_group | distance_reached);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_distance <= 11'h7FF;
        end else if (start) begin
            open_distance <= 11'h7FF;
        end else if (ahead_arrives) begin
            if (arriving_opens) begin
                open_distance <= 11'd1;
            end else if (open_distance != 11'h7FF) begin
                open_distance <= open_distance + 11'd1;
            end
        end
    end

    // keep the stored flags of the symbols n - 1 to n + 18
    reg [18:0] line_seg;
    reg [18:0] line_group;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_seg <= 19'd0;
            line_group <= 19'd0;
            line_open <= 20'd0;
            pass_allow <= 1'b0;
        end else if (start) begin
            line_seg <= 19'd0;
            line_group <= 19'd0;
            line_open <= 20'd0;
            pass_allow <= 1'b0;
        end else begin
            if (ahead_arrives) begin
                line_seg <= {line_seg[17:0], arriving_seg};
                line_group <= {line_group[17:0], arriving_group};
                line_open <= {line_open[18:0], arriving_opens};
            end
            pass_allow <= ~|line_open[19:15];
        end
    end

    wire opens_next = line_open[17];
    wire opens_now = line_open[18];
    wire opened_before = line_open[19];

    assign slot_output = decide_valid;
    assign slot_seg_sync = line_seg[18];
    assign slot_group_start = line_group[18];

    // hold the estimate records
    reg        record_valid [0:1];
    reg [23:0] record_start [0:1];
    reg  [7:0] record_group [0:1];
    reg [23:0] record_first [0:1];
    reg [13:0] record_count [0:1];
    reg        pending_set;
    reg [23:0] pending_start;
    reg  [7:0] pending_group;
    reg [23:0] pending_first;
    reg [13:0] pending_count;
    wire       record_effect;
    wire       pending_clk;
    integer    set;

    dfe_clock_gate u_pending_gate (
        .clk       (clk),
        .enable    (estimate_done),
        .scan_en   (scan_en),
        .gated_clk (pending_clk)
    );

    always @(posedge pending_clk) begin
        pending_set <= estimate_set;
        pending_start <= estimate_start;
        pending_group <= estimate_group;
        pending_first <= estimate_first;
        pending_count <= estimate_count;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (set = 0; set < 2; set = set + 1) begin
                record_valid[set] <= 1'b0;
            end
        end else if (start) begin
            for (set = 0; set < 2; set = set + 1) begin
                record_valid[set] <= 1'b0;
            end
        end else if (record_effect) begin
            record_valid[pending_set] <= 1'b1;
        end
    end

    wire record_clk;

    dfe_clock_gate u_record_gate (
        .clk       (clk),
        .enable    (record_effect),
        .scan_en   (scan_en),
        .gated_clk (record_clk)
    );

    always @(posedge record_clk) begin
        record_start[pending_set] <= pending_start;
        record_group[pending_set] <= pending_group;
        record_first[pending_set] <= pending_first;
        record_count[pending_set] <= pending_count;
    end

    // mark symbols inside a trained window
    reg [1:0] in_window;

    always @(*) begin
        for (set = 0; set < 2; set = set + 1) begin
            in_window[set] = record_valid[set] & ((decide_index - record_first[set]) < {10'd0, record_count[set]});
        end
    end

    assign slot_training = |in_window;

    // decide the action of a segment in its prefetch slot
    wire [23:0] segment_first = decide_valid ? decide_index + 24'd1 : 24'd0;
    wire [23:0] bracket_span = {9'd0, seg_length, 4'd0};
    reg   [1:0] opens_load;

    always @(*) begin
        for (set = 0; set < 2; set = set + 1) begin
            opens_load[set] = record_valid[set] & record_valid[1 - set]
                            & (record_start[set] == segment_first)
                            & (record_group[1 - set] == record_group[set])
                            & (record_start[1 - set] == record_start[set] + bracket_span);
        end
    end

    reg       bracket_active;
    reg [4:0] adds_left;
    reg       step_set;
    reg [1:0] next_action;
    reg [7:0] next_base;
    reg [1:0] late_action;
    reg [7:0] late_base;
    wire      decide_now = slot_start & opens_next;
    wire      load_set = ~opens_load[0];
    wire      decide_load = |opens_load;
    wire      decide_add = ~decide_load & bracket_active;
    wire [1:0] decided_action = decide_load ? ACTION_LOAD : (decide_add ? ACTION_ADD : ACTION_HOLD);
    wire [7:0] decided_base = decide_load ? (load_set ? 8'd64 : 8'd32) : (step_set ? 8'd128 : 8'd96);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bracket_active <= 1'b0;
            adds_left <= 5'd0;
            step_set <= 1'b0;
            next_action <= ACTION_HOLD;
            late_action <= ACTION_HOLD;
        end else if (start) begin
            bracket_active <= 1'b0;
            adds_left <= 5'd0;
            step_set <= 1'b0;
            next_action <= ACTION_HOLD;
            late_action <= ACTION_HOLD;
        end else if (slot_start) begin
            if (decide_now) begin
                next_action <= decided_action;
                if (decide_load) begin
                    bracket_active <= 1'b1;
                    adds_left <= 5'd16;
                    step_set <= load_set;
                end else if (decide_add) begin
                    adds_left <= adds_left - 5'd1;
                    bracket_active <= adds_left != 5'd1;
                end
            end
            if (opens_now) begin
                late_action <= next_action;
            end
        end
    end

    always @(posedge clk) begin
        if (decide_now) begin
            next_base <= decided_base;
        end
        if (slot_start && opens_now) begin
            late_base <= next_base;
        end
    end

    // plan the reads of the reserved slots
    wire       early_now = opens_now ? (next_action != ACTION_HOLD) : (opened_before & (late_action != ACTION_HOLD));
    wire [7:0] early_row = opens_now ? next_base + 8'd3 : late_base + 8'd12;
    wire       late_now = opens_next ? (decided_action != ACTION_HOLD) : (opens_now & (next_action != ACTION_HOLD));
    wire [7:0] late_row = opens_next ? decided_base : next_base + 8'd9;
    reg        early_reads;
    reg        late_reads;
    reg  [7:0] early_address;
    reg  [7:0] late_address;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            early_reads <= 1'b0;
            late_reads <= 1'b0;
        end else if (start) begin
            early_reads <= 1'b0;
            late_reads <= 1'b0;
        end else if (slot_start) begin
            early_reads <= early_now;
            late_reads <= late_now;
        end
    end

    always @(posedge clk) begin
        if (slot_start) begin
            early_address <= early_row;
            late_address <= late_row;
        end
    end

    wire       early_read = (slot_start & early_now)
                          | (early_reads & (slot_cycle >= 4'd1) & (slot_cycle <= 4'd5));
    wire       late_read = late_reads & (slot_cycle >= 4'd6) & (slot_cycle <= 4'd8);
    // count the reserved-slot reads as busy from the slot start
    // The reads are asked for up to 8 cycles after the slot start, and BIST entry must wait for them.
    assign reads_planned = (slot_start & (early_now | late_now))
                         | (early_reads & (slot_cycle <= 4'd5))
                         | (late_reads & (slot_cycle <= 4'd8));

    wire [7:0] reserved_address = slot_start ? early_row :
                                  early_read ? early_address + {4'd0, slot_cycle} :
                                  late_address + {4'd0, slot_cycle} - 8'd6;

    // follow the prefetched rows to the keep registers
    reg [2:0] keep_pending;
    reg [1:0] keep_row [0:2];
    wire [119:0] keep [0:2];
    wire [119:0] bank_values;
    genvar column;

    generate
        for (column = 0; column < 8; column = column + 1) begin : values
            assign bank_values[15 * column +: 15] = bank_data[16 * column +: 15];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            keep_pending <= 3'd0;
        end else if (start) begin
            keep_pending <= 3'd0;
        end else begin
            keep_pending <= {keep_pending[1:0], late_read};
        end
    end

    always @(posedge clk) begin
        keep_row[0] <= 2'(slot_cycle - 4'd6);
        keep_row[1] <= keep_row[0];
        keep_row[2] <= keep_row[1];
    end

    wire [2:0] keep_enable;

    generate
        for (column = 0; column < 3; column = column + 1) begin : keeps
            wire keep_clk;

            assign keep_enable[column] = keep_pending[2] & (keep_row[2] == column);

            dfe_clock_gate u_keep_gate (
                .clk       (clk),
                .enable    (keep_enable[column]),
                .scan_en   (scan_en),
                .gated_clk (keep_clk)
            );

            reg [119:0] kept;

            always @(posedge keep_clk) begin
                kept <= bank_values;
            end

            assign keep[column] = kept;
        end
    endgenerate

    // drive the live tap writes in cycles 1 to 9 of slots 0 and 1
    reg  [3:0] update_step;
    wire       update_now = slot_start & ((opens_now & (next_action != ACTION_HOLD))
                                        | (opened_before & (late_action != ACTION_HOLD)));
    wire [3:0] value_step = slot_start ? 4'd0 : update_step + 4'd1;
    reg  [119:0] kept_value;

    always @(*) begin
        case (value_step)
            4'd0: kept_value = keep_enable[0] ? bank_values : keep[0];
            4'd1: kept_value = keep_enable[1] ? bank_values : keep[1];
            default: kept_value = keep_enable[2] ? bank_values : keep[2];
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
            update_step <= 4'd0;
        end else if (start) begin
            update_valid <= 1'b0;
            update_step <= 4'd0;
        end else if (update_now) begin
            update_valid <= 1'b1;
            update_step <= 4'd0;
        end else if (update_valid) begin
            update_valid <= update_step != 4'd8;
            update_step <= update_step + 4'd1;
        end
    end

    wire update_clk;

    dfe_clock_gate u_update_gate (
        .clk       (clk),
        .enable    (update_now | (update_valid & (update_step != 4'd8))),
        .scan_en   (scan_en),
        .gated_clk (update_clk)
    );

    always @(posedge update_clk) begin
        update_values <= (value_step <= 4'd2) ? kept_value : bank_values;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_half <= 1'b0;
            update_load <= 1'b0;
        end else if (update_now) begin
            update_half <= ~opens_now;
            update_load <= opens_now ? (next_action == ACTION_LOAD) : (late_action == ACTION_LOAD);
        end
    end

    // run the step passes after each estimate
    // The step is written only when the new estimate closes a bracket. Any other write could
    // replace the step of a bracket that is still adding.
    wire         step_read;
    wire   [7:0] step_read_address;
    wire         closes_bracket = record_valid[~pending_set]
                                & (record_group[~pending_set] == pending_group)
                                & (pending_start == record_start[~pending_set] + bracket_span);

    dfe_interpolator_step u_step (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .start              (start),
        .slot_start         (slot_start),
        .pass_allow         (pass_allow),
        .estimate_done      (estimate_done),
        .estimate_set       (estimate_set),
        .closes_bracket     (closes_bracket),
        .step_read          (step_read),
        .step_read_address  (step_read_address),
        .step_write         (interp_write),
        .step_write_address (interp_write_address),
        .step_write_data    (interp_write_data),
        .bank_data          (bank_data),
        .step_busy          (step_busy),
        .record_effect      (record_effect)
    );

    assign interp_read = step_read | early_read | late_read;
    assign interp_read_address = step_read ? step_read_address : reserved_address;

endmodule
