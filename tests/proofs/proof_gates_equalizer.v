// Equalizer of the final revision as the top instantiates it, in functional mode

module proof_gates_equalizer (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           start,
    input  wire           run,
    input  wire     [3:0] track_step,
    input  wire           slot_accept,
    input  wire           slot_valid,
    input  wire     [9:0] slot_sample,
    input  wire           slot_output,
    input  wire           slot_seg_sync,
    input  wire           slot_group_start,
    input  wire           slot_training,
    input  wire           update_valid_next,
    input  wire           update_half_next,
    input  wire           update_load,
    input  wire   [119:0] update_values,
    output wire           out_valid,
    output wire     [9:0] out_soft,
    output wire     [2:0] out_decision,
    output wire           out_seg_sync,
    output wire           out_group_start,
    output wire           out_training
);

    // Functional mode: the scan enable held at 0, as the equivalence proof of the flow holds it
    dfe_equalizer #(
        .FB_TAPS (72)
    ) u_unit (
        .clk                  (clk),
        .rst_n                (rst_n),
        .scan_en              (1'b0),
        .start                (start),
        .run                  (run),
        .track_step           (track_step),
        .slot_accept          (slot_accept),
        .slot_valid           (slot_valid),
        .slot_sample          (slot_sample),
        .slot_output          (slot_output),
        .slot_seg_sync        (slot_seg_sync),
        .slot_group_start     (slot_group_start),
        .slot_training        (slot_training),
        .update_valid_next    (update_valid_next),
        .update_half_next     (update_half_next),
        .update_load          (update_load),
        .update_values        (update_values),
        .out_valid            (out_valid),
        .out_soft             (out_soft),
        .out_decision         (out_decision),
        .out_seg_sync         (out_seg_sync),
        .out_group_start      (out_group_start),
        .out_training         (out_training)
    );

endmodule
