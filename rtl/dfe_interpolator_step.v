// Step passes of the interpolator
module dfe_interpolator_step (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         start,

    input  wire         slot_start,
    input  wire         pass_allow,
    input  wire         estimate_done,
    input  wire         estimate_set,
    input  wire         closes_bracket,

    output wire         step_read,
    output wire   [7:0] step_read_address,
    output reg          step_write,
    output reg    [7:0] step_write_address,
    output reg  [127:0] step_write_data,
    input  wire [127:0] bank_data,

    output reg          step_busy,
    output wire         record_effect
);

    localparam [1:0] PHASE_IDLE = 2'd0;
    localparam [1:0] PHASE_FIRST = 2'd1;
    localparam [1:0] PHASE_SECOND = 2'd2;
    localparam [1:0] PHASE_EFFECT = 2'd3;

    // wait for each pass's slot, then for the record to take effect
    reg  [1:0] phase;
    reg        pass_second;
    reg        pass_half;
    reg  [1:0] effect_wait;
    reg        target_set;

    wire pass_go = slot_start & ~pass_second & pass_allow & ((phase == PHASE_FIRST) | (phase == PHASE_SECOND));

    assign record_effect = slot_start & (phase == PHASE_EFFECT) & (effect_wait == 2'd1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= PHASE_IDLE;
            pass_second <= 1'b0;
            pass_half <= 1'b0;
            effect_wait <= 2'd0;
            step_busy <= 1'b0;
            target_set <= 1'b0;
        end else if (start) begin
            phase <= PHASE_IDLE;
            pass_second <= 1'b0;
            pass_half <= 1'b0;
            effect_wait <= 2'd0;
            step_busy <= 1'b0;
            target_set <= 1'b0;
        end else begin
            if (estimate_done) begin
                phase <= PHASE_FIRST;
                step_busy <= 1'b1;
                target_set <= estimate_set;
            end else if (slot_start) begin
                pass_second <= pass_go;
                if (pass_go) begin
                    pass_half <= phase == PHASE_SECOND;
                    if (phase == PHASE_FIRST) begin
                        phase <= PHASE_SECOND;
                    end else begin
                        phase <= PHASE_EFFECT;
                        effect_wait <= 2'd2;
                    end
                end else if (phase == PHASE_EFFECT) begin
                    effect_wait <= effect_wait - 2'd1;
                    if (effect_wait == 2'd1) begin
                        phase <= PHASE_IDLE;
                        step_busy <= 1'b0;
                    end
                end
            end
        end
    end

    // read the new and the other estimate of each row in turn
    reg       read_active;
    reg [4:0] read_number;
    wire      read_start = slot_start & (pass_go | pass_second);
    wire      read_valid = read_start | read_active;
    wire [4:0] read_index = read_start ? (pass_second ? 5'd9 : 5'd0) : read_number;
    wire      read_half = read_start & ~pass_second ? (phase == PHASE_SECOND) : pass_half;
    wire      read_other = read_index[0];
    wire [4:0] read_row = (read_half ? 5'd9 : 5'd0) + {1'b0, read_index[4:1]};
    wire      read_set = read_other ? ~target_set : target_set;

    assign step_read = read_valid;
    assign step_read_address = {1'b0, read_set, ~read_set, 5'd0} + {3'd0, read_row};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_active <= 1'b0;
            read_number <= 5'd0;
        end else if (start) begin
            read_active <= 1'b0;
            read_number <= 5'd0;
        end else if (read_valid) begin
            read_active <= (read_index != 5'd8) & (read_index != 5'd17);
            read_number <= read_index + 5'd1;
        end
    end

    // follow each read to its data
    reg [2:0] data_valid;
    reg [2:0] data_other;
    reg [4:0] data_row [0:2];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_valid <= 3'd0;
        end else if (start) begin
            data_valid <= 3'd0;
        end else begin
            data_valid <= {data_valid[1:0], read_valid};
        end
    end

    always @(posedge clk) begin
        data_other <= {data_other[1:0], read_other};
        data_row[0] <= read_row;
        data_row[1] <= data_row[0];
        data_row[2] <= data_row[1];
    end

    // hold the new estimate and write the difference
    reg  [111:0] new_row;
    wire         new_clk;
    wire         write_clk;
    wire         new_arrives = data_valid[2] & ~data_other[2];
    wire         other_arrives = data_valid[2] & data_other[2];
    integer      column;

    dfe_clock_gate u_new_gate (
        .clk       (clk),
        .enable    (new_arrives),
        .scan_en   (scan_en),
        .gated_clk (new_clk)
    );

    dfe_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (other_arrives & closes_bracket),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    always @(posedge new_clk) begin
        for (column = 0; column < 8; column = column + 1) begin
            new_row[14 * column +: 14] <= bank_data[16 * column +: 14];
        end
    end

    reg signed [14:0] difference [0:7];

    always @(*) begin
        for (column = 0; column < 8; column = column + 1) begin
            difference[column] = $signed({new_row[14 * column + 13], new_row[14 * column +: 14]})
                               - $signed({bank_data[16 * column + 13], bank_data[16 * column +: 14]});
        end
    end

    always @(posedge write_clk) begin
        for (column = 0; column < 8; column = column + 1) begin
            step_write_data[16 * column +: 16] <= {difference[column][14], difference[column]};
        end
        step_write_address <= (target_set ? 8'd96 : 8'd128) + {3'd0, data_row[2]};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_write <= 1'b0;
        end else if (start) begin
            step_write <= 1'b0;
        end else begin
            step_write <= other_arrives & closes_bracket;
        end
    end

endmodule
