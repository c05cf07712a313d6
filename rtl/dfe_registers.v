// APB register block

module dfe_registers (
    input  wire        pclk,
    input  wire        prst_n,
    input  wire        psel,
    // Ignore penable because a transfer is taken from psel and pready never rises before the access phase
    // verilator lint_off UNUSEDSIGNAL
    input  wire        penable,
    // verilator lint_on UNUSEDSIGNAL
    input  wire        pwrite,
    input  wire [11:0] paddr,
    input  wire [31:0] pwdata,
    output reg  [31:0] prdata,
    output reg         pready,
    output reg         pslverr,

    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    output reg         run,
    output reg         start,
    output reg         table_valid,
    output reg  [10:0] seg_length,
    output reg  [3:0]  train_step,
    output reg  [3:0]  track_step,

    input  wire        sync_error_event,
    input  wire        spacing_error_event,
    input  wire        filled,
    input  wire        bist_active,
    input  wire        bist_entry,
    input  wire [15:0] sequences_trained,
    input  wire [15:0] sequences_lost,

    output reg         table_read,
    output reg         table_write,
    output reg  [8:0]  table_addr,
    output wire [63:0] table_wdata,
    input  wire [63:0] table_rdata,
    input  wire        table_rdata_valid
);

    localparam [31:0] ID_VALUE = 32'h4D44_4645;

    localparam [10:0] SEG_LENGTH_RESET = 11'd832;
    localparam [10:0] SEG_LENGTH_MIN   = 11'd6;
    localparam [10:0] SEG_LENGTH_MAX   = 11'd1024;
    localparam [3:0]  TRAIN_STEP_MIN   = 4'd4;
    localparam [3:0]  TRAIN_STEP_RESET = 4'd11;
    localparam [3:0]  TRACK_STEP_RESET = 4'd0;

    localparam [2:0] STARTUP_CYCLES = 3'd6;

    localparam [1:0] APB_IDLE     = 2'd0;
    localparam [1:0] APB_ACK_LOW  = 2'd1;
    localparam [1:0] APB_WAIT_ACK = 2'd2;
    localparam [1:0] APB_DONE     = 2'd3;

    reg         ack;
    reg         core_up;
    reg         sync_error;
    reg         spacing_error;
    reg  [10:0] seg_length_register;
    reg  [3:0]  train_step_register;
    reg  [1:0]  apb_state;
    reg         apb_up;
    reg         setup_seen;
    reg         req;
    wire        ack_seen;
    wire        core_up_seen;
    wire        held_clk;
    reg  [11:0] held_addr;
    reg  [31:0] held_wdata;
    reg         held_write;
    reg  [31:0] answer_rdata;
    reg         answer_error;

    // Take a transfer in either phase while none is open, so the held fields never move under a request
    wire setup_load = psel & apb_up & (apb_state == APB_IDLE) & ~setup_seen;

    always @(posedge pclk or negedge prst_n) begin
        if (!prst_n) begin
            apb_up     <= 1'b0;
            setup_seen <= 1'b0;
        end else begin
            apb_up     <= 1'b1;
            setup_seen <= setup_load;
        end
    end

    // Hold address, data and direction without reset because the core may still be reading them
    dfe_clock_gate u_held_gate (
        .clk       (pclk),
        .enable    (setup_load),
        .scan_en   (scan_en),
        .gated_clk (held_clk)
    );

    always @(posedge held_clk) begin
        held_addr  <= paddr;
        held_wdata <= pwdata;
        held_write <= pwrite;
    end

    // Bring the acknowledge and the core state into pclk
    dfe_sync u_ack_sync (
        .clk   (pclk),
        .rst_n (prst_n),
        .d     (ack),
        .q     (ack_seen)
    );

    dfe_sync u_core_up_sync (
        .clk   (pclk),
        .rst_n (prst_n),
        .d     (core_up),
        .q     (core_up_seen)
    );

    // Run the four-phase handshake, ending at once with an error while the core is down
    always @(posedge pclk or negedge prst_n) begin
        if (!prst_n) begin
            apb_state <= APB_IDLE;
            req       <= 1'b0;
            pready    <= 1'b0;
            pslverr   <= 1'b0;
            prdata    <= 32'd0;
        end else begin
            case (apb_state)
                APB_IDLE: begin
                    if (setup_seen) begin
                        if (!core_up_seen) begin
                            pready    <= 1'b1;
                            pslverr   <= 1'b1;
                            prdata    <= 32'd0;
                            apb_state <= APB_DONE;
                        end else if (ack_seen) begin
                            apb_state <= APB_ACK_LOW;
                        end else begin
                            req       <= 1'b1;
                            apb_state <= APB_WAIT_ACK;
                        end
                    end
                end
                APB_ACK_LOW: begin
                    if (!core_up_seen) begin
                        pready    <= 1'b1;
                        pslverr   <= 1'b1;
                        prdata    <= 32'd0;
                        apb_state <= APB_DONE;
                    end else if (!ack_seen) begin
                        req       <= 1'b1;
                        apb_state <= APB_WAIT_ACK;
                    end
                end
                APB_WAIT_ACK: begin
                    if (ack_seen) begin
                        req       <= 1'b0;
                        pready    <= 1'b1;
                        pslverr   <= answer_error;
                        prdata    <= answer_rdata;
                        apb_state <= APB_DONE;
                    end else if (!core_up_seen) begin
                        req       <= 1'b0;
                        pready    <= 1'b1;
                        pslverr   <= 1'b1;
                        prdata    <= 32'd0;
                        apb_state <= APB_DONE;
                    end
                end
                default: begin
                    pready    <= 1'b0;
                    pslverr   <= 1'b0;
                    apb_state <= APB_IDLE;
                end
            endcase
        end
    end

    wire       req_seen;
    reg  [2:0] startup_count;
    reg        armed;
    reg        read_wait;
    reg  [1:0] write_wait;
    reg        table_step;
    wire       answer_clk;
    reg        answer_load;
    reg [31:0] answer_rdata_next;
    reg        answer_error_next;

    dfe_sync u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req),
        .q     (req_seen)
    );

    // Report the core up only six cycles after reset so pclk sees every reset for three of its periods
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            startup_count <= 3'd0;
            core_up       <= 1'b0;
        end else if (!core_up) begin
            startup_count <= startup_count + 3'd1;
            core_up       <= (startup_count == STARTUP_CYCLES - 3'd1);
        end
    end

    // Arm once the request is seen low, so a request left high across a reset gets an error
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            armed <= 1'b0;
        else if (core_up && !req_seen)
            armed <= 1'b1;
    end

    wire table_busy_wait = read_wait | table_write | (|write_wait);
    wire request_new     = core_up & req_seen & ~ack & ~table_busy_wait;
    wire perform     = request_new & armed;
    wire refuse      = request_new & ~armed;

    // Decode the held address
    wire       aligned    = (held_addr[1:0] == 2'b00);
    wire [9:0] word       = held_addr[11:2];
    wire       sel_id     = aligned & (word == 10'h000);
    wire       sel_ctrl   = aligned & (word == 10'h001);
    wire       sel_status = aligned & (word == 10'h002);
    wire       sel_seglen = aligned & (word == 10'h003);
    wire       sel_train  = aligned & (word == 10'h004);
    wire       sel_track  = aligned & (word == 10'h005);
    wire       sel_taddr  = aligned & (word == 10'h006);
    wire       sel_tlo    = aligned & (word == 10'h007);
    wire       sel_thi    = aligned & (word == 10'h008);
    wire       sel_seq    = aligned & (word == 10'h009);
    wire       sel_any    = sel_id | sel_ctrl | sel_status | sel_seglen | sel_train | sel_track
                          | sel_taddr | sel_tlo | sel_thi | sel_seq;

    wire seglen_legal = (held_wdata[10:0] >= SEG_LENGTH_MIN) & (held_wdata[10:0] <= SEG_LENGTH_MAX)
                      & (held_wdata[31:11] == 21'd0);
    wire train_legal  = (held_wdata[3:0] >= TRAIN_STEP_MIN) & (held_wdata[31:4] == 28'd0);
    wire ctrl_refused = bist_active | (held_wdata[0] & ~table_valid);
    wire table_busy   = (run | bist_active) & (sel_tlo | sel_thi);

    wire write_error  = ~sel_any | table_busy | (sel_seglen & ~seglen_legal) | (sel_train & ~train_legal)
                      | (sel_ctrl & ctrl_refused);
    wire read_error   = ~sel_any | table_busy;

    wire do_write = perform & held_write & ~write_error;
    wire do_read  = perform & ~held_write & ~read_error;

    // Hold the table data words
    reg  [31:0] table_low;
    reg  [31:0] table_high;

    assign table_wdata = {held_wdata, table_low};

    wire table_low_write  = do_write & sel_tlo;
    wire table_fill       = read_wait & table_rdata_valid;
    wire write_landed     = write_wait[1];
    wire table_words_load = table_low_write | table_fill;
    wire table_words_clk;

    dfe_clock_gate u_table_words_gate (
        .clk       (clk),
        .enable    (table_words_load),
        .scan_en   (scan_en),
        .gated_clk (table_words_clk)
    );

    always @(posedge table_words_clk) begin
        if (table_fill) begin
            table_low  <= table_rdata[31:0];
            table_high <= table_rdata[63:32];
        end else begin
            table_low  <= held_wdata;
        end
    end

    // Read mux
    reg [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        if (sel_id)
            read_value = ID_VALUE;
        if (sel_ctrl)
            read_value[1:0] = {table_valid, run};
        if (sel_status)
            read_value[4:0] = {~table_valid, bist_active, filled, spacing_error, sync_error};
        if (sel_seglen)
            read_value[10:0] = seg_length_register;
        if (sel_train)
            read_value[3:0] = train_step_register;
        if (sel_track)
            read_value[3:0] = track_step;
        if (sel_taddr)
            read_value[8:0] = table_addr;
        if (sel_thi)
            read_value = table_high;
        if (sel_seq)
            read_value = {sequences_lost, sequences_trained};
    end

    // Answer a table low read once the word is back, and a table high write one cycle after the macro took it,
    // so that a core reset can never drop a write that APB saw complete
    always @(*) begin
        answer_load       = 1'b0;
        answer_rdata_next = 32'd0;
        answer_error_next = 1'b0;
        if (refuse) begin
            answer_load       = 1'b1;
            answer_error_next = 1'b1;
        end else if (perform && !(do_read && sel_tlo) && !(do_write && sel_thi)) begin
            answer_load       = 1'b1;
            answer_error_next = held_write ? write_error : read_error;
            if (do_read)
                answer_rdata_next = read_value;
        end else if (table_fill) begin
            answer_load       = 1'b1;
            answer_rdata_next = table_rdata[31:0];
        end else if (write_landed) begin
            answer_load       = 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack         <= 1'b0;
            read_wait   <= 1'b0;
            write_wait  <= 2'd0;
            table_read  <= 1'b0;
            table_write <= 1'b0;
            table_step  <= 1'b0;
        end else begin
            table_read  <= do_read & sel_tlo;
            table_write <= do_write & sel_thi;
            table_step  <= (do_write | do_read) & sel_thi;
            write_wait  <= {write_wait[0], table_write};
            if (do_read && sel_tlo)
                read_wait <= 1'b1;
            else if (table_fill)
                read_wait <= 1'b0;
            if (answer_load)
                ack <= 1'b1;
            else if (!req_seen)
                ack <= 1'b0;
        end
    end

    // Keep the answer without reset and load it only as the acknowledge rises
    dfe_clock_gate u_answer_gate (
        .clk       (clk),
        .enable    (answer_load),
        .scan_en   (scan_en),
        .gated_clk (answer_clk)
    );

    always @(posedge answer_clk) begin
        answer_rdata <= answer_rdata_next;
        answer_error <= answer_error_next;
    end


    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run                 <= 1'b0;
            start               <= 1'b0;
            table_valid         <= 1'b0;
            seg_length_register <= SEG_LENGTH_RESET;
            train_step_register <= TRAIN_STEP_RESET;
            track_step          <= TRACK_STEP_RESET;
            table_addr          <= 9'd0;
        end else begin
            start <= do_write & sel_ctrl & held_wdata[0] & ~run & ~bist_entry;
            if (bist_entry) begin
                run         <= 1'b0;
                table_valid <= 1'b0;
            end else if (do_write && sel_ctrl) begin
                run         <= held_wdata[0];
                table_valid <= held_wdata[1];
            end
            if (do_write && sel_seglen)
                seg_length_register <= held_wdata[10:0];
            if (do_write && sel_train)
                train_step_register <= held_wdata[3:0];
            if (do_write && sel_track)
                track_step <= held_wdata[3:0];
            if (do_write && sel_taddr)
                table_addr <= held_wdata[8:0];
            else if (table_step)
                table_addr <= table_addr + 9'd1;
        end
    end

    // Set the sticky errors from the datapath and clear them by writing ones
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_error    <= 1'b0;
            spacing_error <= 1'b0;
        end else begin
            if (sync_error_event)
                sync_error <= 1'b1;
            else if (do_write && sel_status && held_wdata[0])
                sync_error <= 1'b0;
            if (spacing_error_event)
                spacing_error <= 1'b1;
            else if (do_write && sel_status && held_wdata[1])
                spacing_error <= 1'b0;
        end
    end

    // Take the settings into use only while stopped
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seg_length <= SEG_LENGTH_RESET;
            train_step <= TRAIN_STEP_RESET;
        end else if (!run) begin
            seg_length <= seg_length_register;
            train_step <= train_step_register;
        end
    end

endmodule
