// Interpolator lane partition

module mci_lane #(
    parameter int REG_GROUPS = mci_pkg::PT_REG_GROUPS
) (
    input  logic         clk,
    input  logic         rst_n,

    // load request, one per source line
    output logic         lreq_valid,
    input  logic         lreq_ready,
    output logic [39:0]  lreq_addr,

    // load data
    input  logic         ld_valid,
    output logic         ld_ready,
    input  logic [511:0] ld_data,
    input  logic         ld_err,

    // vector input
    input  logic [63:0]  vin_data,
    input  logic         vin_valid,
    output logic         vin_ready,

    // output word
    output logic [65:0]  lo_data,
    output logic         lo_valid,
    input  logic         lo_ready,

    // pass-through
    input  logic [295:0] ptw_in,
    output logic [295:0] pte_out,

    // scan
    input  logic         scan_en,
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out
);

    localparam int SCALE_LATENCY    = 4;
    localparam int BILINEAR_LATENCY = 4;
    localparam int BLEND_LATENCY    = 3;
    localparam int POSITION_W       = 15;

    // Tag of a candidate: column_last, cand, sof, sos, tile
    localparam int TAG_W  = 5;
    localparam int SIDE_W = POSITION_W + 8 + TAG_W;

    // ------------------------------------------------------------------
    // Control

    logic [1:0]        tile_valid;
    logic [1:0][2:0]   tile_seq;
    logic [1:0]        tile_new_epoch;
    logic [1:0][7:0]   tile_x;
    logic [1:0][7:0]   tile_y;
    logic [1:0][12:0]  tile_base_x;
    logic [1:0][11:0]  tile_base_y;
    logic [1:0][5:0]   tile_phase;
    logic [1:0][33:0]  tile_frame_a;
    logic [1:0][33:0]  tile_frame_b;
    logic [1:0][13:0]  tile_stride;
    logic [1:0][7:0]   tile_width;
    logic [1:0][7:0]   tile_height;
    logic [6:0]        fetch_seq;
    logic              fetch_ready;
    logic [3:0]        free_count;
    logic              pair_done;
    logic [1:0]        slot;
    logic              scale_valid;
    logic [12:0]       base_x;
    logic [11:0]       base_y;
    logic [6:0]        prim_dx;
    logic [5:0]        prim_dy;
    logic [6:0]        back_dx;
    logic [5:0]        back_dy;
    logic              cand;
    logic [5:0]        phase;
    logic [11:0]       pos_x;
    logic [11:0]       pos_y;
    logic [7:0]        last_tile_x;
    logic [7:0]        last_tile_y;
    logic              column_last;
    logic              sof;
    logic              sos;
    logic              tile;
    logic [1:0][5:0]   tile_occlusion_phase;
    logic [1:0][7:0]   tile_occlusion_t_dis;
    logic [1:0][10:0]  tile_occlusion_t_key;

    mci_lane_ctrl u_ctrl (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .vin_data       (vin_data),
        .vin_valid      (vin_valid),
        .vin_ready      (vin_ready),
        .tile_valid     (tile_valid),
        .tile_seq       (tile_seq),
        .tile_new_epoch (tile_new_epoch),
        .tile_x         (tile_x),
        .tile_y         (tile_y),
        .tile_base_x    (tile_base_x),
        .tile_base_y    (tile_base_y),
        .tile_phase     (tile_phase),
        .tile_frame_a   (tile_frame_a),
        .tile_frame_b   (tile_frame_b),
        .tile_stride    (tile_stride),
        .tile_width     (tile_width),
        .tile_height    (tile_height),
        .fetch_seq      (fetch_seq),
        .fetch_ready    (fetch_ready),
        .free_count     (free_count),
        .pair_done      (pair_done),
        .slot           (slot),
        .scale_valid    (scale_valid),
        .base_x         (base_x),
        .base_y         (base_y),
        .prim_dx        (prim_dx),
        .prim_dy        (prim_dy),
        .back_dx        (back_dx),
        .back_dy        (back_dy),
        .cand           (cand),
        .phase          (phase),
        .pos_x          (pos_x),
        .pos_y          (pos_y),
        .last_tile_x    (last_tile_x),
        .last_tile_y    (last_tile_y),
        .column_last    (column_last),
        .sof            (sof),
        .sos            (sos),
        .tile           (tile),

        .tile_occlusion_phase (tile_occlusion_phase),
        .tile_occlusion_t_dis (tile_occlusion_t_dis),
        .tile_occlusion_t_key (tile_occlusion_t_key)
    );

    // ------------------------------------------------------------------
    // Window manager

    logic       column_retired;
    logic [1:0] busy_a;
    logic [1:0] busy_b;
    logic [1:0] done_a;
    logic [1:0] done_b;
    logic       load_a;
    logic       load_b;
    logic [4:0] load_row;
    logic [1:0] load_group;

    mci_window_mgr u_window (
        .clk            (clk),
        .rst_n          (rst_n),
        .tile_valid     (tile_valid),
        .tile_seq       (tile_seq),
        .tile_new_epoch (tile_new_epoch),
        .tile_x         (tile_x),
        .tile_y         (tile_y),
        .tile_base_x    (tile_base_x),
        .tile_base_y    (tile_base_y),
        .tile_phase     (tile_phase),
        .tile_frame_a   (tile_frame_a),
        .tile_frame_b   (tile_frame_b),
        .tile_stride    (tile_stride),
        .tile_width     (tile_width),
        .tile_height    (tile_height),
        .fetch_seq      (fetch_seq),
        .fetch_ready    (fetch_ready),
        .column_retired (column_retired),
        .lreq_valid     (lreq_valid),
        .lreq_ready     (lreq_ready),
        .lreq_addr      (lreq_addr),
        .ld_valid       (ld_valid),
        .ld_ready       (ld_ready),
        .busy_a         (busy_a),
        .busy_b         (busy_b),
        .done_a         (done_a),
        .done_b         (done_b),
        .load_a         (load_a),
        .load_b         (load_b),
        .load_row       (load_row),
        .load_group     (load_group)
    );

    // ------------------------------------------------------------------
    // Vector scaling

    logic              scaled_valid;
    logic [TAG_W-1:0]  scaled_tag;
    logic [7:0]        disagreement;
    logic [4:0]        a_col;
    logic              a_col_edge;
    logic [4:0]        a_line;
    logic              a_line_edge;
    logic [4:0]        a_x0;
    logic [5:0]        a_x1;
    logic [3:0]        a_fy;
    logic [4:0]        b_col;
    logic              b_col_edge;
    logic [4:0]        b_line;
    logic              b_line_edge;
    logic [4:0]        b_x0;
    logic [5:0]        b_x1;
    logic [3:0]        b_fy;

    mci_vec_scale #(
        .TAG_W   (TAG_W),
        .LATENCY (SCALE_LATENCY)
    ) u_vec_scale (
        .clk          (clk),
        .rst_n        (rst_n),
        .in_valid     (scale_valid),
        .base_x       (base_x),
        .base_y       (base_y),
        .prim_dx      (prim_dx),
        .prim_dy      (prim_dy),
        .back_dx      (back_dx),
        .back_dy      (back_dy),
        .cand         (cand),
        .phase        (phase),
        .pos_x        (pos_x),
        .pos_y        (pos_y),
        .last_tile_x  (last_tile_x),
        .last_tile_y  (last_tile_y),
        .tag_in       ({column_last, cand, sof, sos, tile}),
        .out_valid    (scaled_valid),
        .tag_out      (scaled_tag),
        .disagreement (disagreement),
        .a_col        (a_col),
        .a_col_edge   (a_col_edge),
        .a_line       (a_line),
        .a_line_edge  (a_line_edge),
        .a_x0         (a_x0),
        .a_x1         (a_x1),
        .a_fy         (a_fy),
        .b_col        (b_col),
        .b_col_edge   (b_col_edge),
        .b_line       (b_line),
        .b_line_edge  (b_line_edge),
        .b_x0         (b_x0),
        .b_x1         (b_x1),
        .b_fy         (b_fy)
    );

    // ------------------------------------------------------------------
    // Frame stores; the store's bank cycle trails the issue by the scaling
    // latency, so its write slots are shifted by the same amount

    logic write_slot;

    assign write_slot = (2'(slot - 2'(SCALE_LATENCY)) >= 2'd2);

    logic              stored_a_valid;
    logic [63:0]       a_w00;
    logic [63:0]       a_w01;
    logic [63:0]       a_w10;
    logic [63:0]       a_w11;
    logic [SIDE_W-1:0] stored_a_side;

    mci_frame_store #(.SIDE_W(SIDE_W)) u_store_a (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .load_valid (load_a),
        .load_data  (ld_data),
        .load_err   (ld_err),
        .load_row   (load_row),
        .load_group (load_group),
        .entry_busy (busy_a),
        .beat_done  (done_a),
        .write_slot (write_slot),
        .in_valid   (scaled_valid),
        .col        (a_col),
        .col_edge   (a_col_edge),
        .line       (a_line),
        .line_edge  (a_line_edge),
        .side_in    ({a_x0, a_x1, a_fy, disagreement, scaled_tag}),
        .out_valid  (stored_a_valid),
        .w00        (a_w00),
        .w01        (a_w01),
        .w10        (a_w10),
        .w11        (a_w11),
        .side_out   (stored_a_side)
    );

    logic                  stored_b_valid;
    logic [63:0]           b_w00;
    logic [63:0]           b_w01;
    logic [63:0]           b_w10;
    logic [63:0]           b_w11;
    logic [POSITION_W-1:0] stored_b_side;

    mci_frame_store #(.SIDE_W(POSITION_W)) u_store_b (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .load_valid (load_b),
        .load_data  (ld_data),
        .load_err   (ld_err),
        .load_row   (load_row),
        .load_group (load_group),
        .entry_busy (busy_b),
        .beat_done  (done_b),
        .write_slot (write_slot),
        .in_valid   (scaled_valid),
        .col        (b_col),
        .col_edge   (b_col_edge),
        .line       (b_line),
        .line_edge  (b_line_edge),
        .side_in    ({b_x0, b_x1, b_fy}),
        .out_valid  (stored_b_valid),
        .w00        (b_w00),
        .w01        (b_w01),
        .w10        (b_w10),
        .w11        (b_w11),
        .side_out   (stored_b_side)
    );

    // Both stores run in step
    logic unused_stored_b_valid;

    assign unused_stored_b_valid = stored_b_valid;

    // A column retires when its last background read leaves the banks
    logic [TAG_W-1:0] stored_tag;
    logic [7:0]       stored_disagreement;

    assign stored_tag          = stored_a_side[TAG_W-1:0];
    assign stored_disagreement = stored_a_side[TAG_W +: 8];
    assign column_retired      = stored_a_valid && stored_tag[TAG_W-1] && stored_tag[TAG_W-2];

    // ------------------------------------------------------------------
    // Bilinear interpolation; frame A's unit carries the pair's tag and
    // frame B's the disagreement

    logic               interp_a_valid;
    logic [62:0]        interp_a;
    logic [TAG_W-2:0]   interp_tag;
    logic               interp_b_valid;
    logic [62:0]        interp_b;
    logic [7:0]         interp_disagreement;

    mci_bilinear #(
        .LATENCY (BILINEAR_LATENCY),
        .SIDE_W  (TAG_W - 1)
    ) u_bilinear_a (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .in_valid   (stored_a_valid),
        .w00        (a_w00),
        .w01        (a_w01),
        .w10        (a_w10),
        .w11        (a_w11),
        .x0         (stored_a_side[SIDE_W-1 -: 5]),
        .x1         (stored_a_side[SIDE_W-6 -: 6]),
        .fy         (stored_a_side[SIDE_W-12 -: 4]),
        .side_in    (stored_tag[TAG_W-2:0]),
        .out_valid  (interp_a_valid),
        .out_interp (interp_a),
        .side_out   (interp_tag)
    );

    mci_bilinear #(
        .LATENCY (BILINEAR_LATENCY),
        .SIDE_W  (8)
    ) u_bilinear_b (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .in_valid   (stored_a_valid),
        .w00        (b_w00),
        .w01        (b_w01),
        .w10        (b_w10),
        .w11        (b_w11),
        .x0         (stored_b_side[14:10]),
        .x1         (stored_b_side[9:4]),
        .fy         (stored_b_side[3:0]),
        .side_in    (stored_disagreement),
        .out_valid  (interp_b_valid),
        .out_interp (interp_b),
        .side_out   (interp_disagreement)
    );

    // Both interpolators run in step
    logic unused_interp_b_valid;

    assign unused_interp_b_valid = interp_b_valid;

    // ------------------------------------------------------------------
    // Occlusion and blend

    logic        occluded_valid;
    logic [62:0] sel_a;
    logic [62:0] sel_b;
    logic [6:0]  weight;
    logic        occ;
    logic        err;
    logic        occluded_sof;
    logic        occluded_sos;

    mci_occlusion u_occlusion (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .in_valid     (interp_a_valid),
        .in_cand      (interp_tag[3]),
        .interp_a     (interp_a),
        .interp_b     (interp_b),
        .disagreement (interp_disagreement),
        .phase        (tile_occlusion_phase[interp_tag[0]]),
        .t_dis        (tile_occlusion_t_dis[interp_tag[0]]),
        .t_key        (tile_occlusion_t_key[interp_tag[0]]),
        .sof          (interp_tag[2]),
        .sos          (interp_tag[1]),
        .out_valid    (occluded_valid),
        .sel_a        (sel_a),
        .sel_b        (sel_b),
        .weight       (weight),
        .occ          (occ),
        .err          (err),
        .sof_out      (occluded_sof),
        .sos_out      (occluded_sos)
    );

    logic [65:0] out_word;

    mci_blend #(.LATENCY(BLEND_LATENCY)) u_blend (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (occluded_valid),
        .sel_a     (sel_a),
        .sel_b     (sel_b),
        .weight    (weight),
        .occ       (occ),
        .err       (err),
        .sof       (occluded_sof),
        .sos       (occluded_sos),
        .out_valid (pair_done),
        .out_word  (out_word)
    );

    // ------------------------------------------------------------------
    // Output buffer

    mci_out_fifo u_out_fifo (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push_valid (pair_done),
        .push_data  (out_word),
        .lo_data    (lo_data),
        .lo_valid   (lo_valid),
        .lo_ready   (lo_ready),
        .free_count (free_count)
    );

    // ------------------------------------------------------------------
    // Pass-through

    mci_ptfeed #(.REG_GROUPS(REG_GROUPS)) u_ptfeed (
        .clk     (clk),
        .ptw_in  (ptw_in),
        .pte_out (pte_out)
    );

    // Scan chains are stitched in the layout
    logic unused_scan;

    assign unused_scan = ^scan_in;
    assign scan_out    = 4'd0;

endmodule
