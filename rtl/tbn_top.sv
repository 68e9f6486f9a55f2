// Marjoram-TBN tile binner

// The register file samples fab_rst_n in one plain flop, beside its reset
// synchronizer, to keep a bus transfer that arrives while the reset is released.
/* verilator lint_off SYNCASYNCNET */

module tbn_top #(
    parameter int LANES = 2
) (
    // vertex port
    input  logic         vtx_valid,
    output logic         vtx_ready,
    input  logic [7:0]   vtx_slot,
    input  logic [127:0] vtx_pos,
    input  logic         vtx_last,

    // primitive port
    input  logic         prim_valid,
    output logic         prim_ready,
    input  logic [23:0]  prim_id,
    input  logic [7:0]   prim_slot0,
    input  logic [7:0]   prim_slot1,
    input  logic [7:0]   prim_slot2,
    input  logic         prim_last,

    // list-write port
    input  logic         lw_credit,
    output logic         lw_valid,
    output logic [31:0]  lw_addr,
    output logic [63:0]  lw_data,
    output logic [7:0]   lw_strb,

    // AHB-Lite register port
    input  logic         ahb_hsel,
    input  logic [11:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic [31:0]  ahb_hrdata,
    output logic         ahb_hreadyout,
    output logic         ahb_hresp,
    output logic         irq,

    // scan
    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out,

    // clocks and resets
    input  logic         gpu_clk,
    input  logic         gpu_rst_n,
    input  logic         fab_clk,
    input  logic         fab_rst_n
);

    import tbn_pkg::*;

    // reset synchronizers
    logic gpu_reset;
    logic fab_reset;

    tbn_reset_sync u_gpu_reset_sync (
        .clk       (gpu_clk),
        .reset_n   (gpu_rst_n),
        .scan_mode (scan_mode),
        .reset     (gpu_reset)
    );

    tbn_reset_sync u_fab_reset_sync (
        .clk       (fab_clk),
        .reset_n   (fab_rst_n),
        .scan_mode (scan_mode),
        .reset     (fab_reset)
    );

    // frame control signals
    config_t configuration;
    logic    frame_start;
    logic    resume;
    logic    accept_enable;

    // vertex buffer to assembly
    logic         vtx_ready_raw;
    logic         batch_ready;
    logic         next_batch_ready;
    logic         read_valid;
    logic [7:0]   read_slot;
    logic [127:0] read_data;
    logic         batch_release;

    tbn_vertex_buffer u_vertex_buffer (
        .clk              (gpu_clk),
        .reset            (gpu_reset),
        .scan_en          (scan_en),
        .vtx_valid        (vtx_valid),
        .vtx_ready_raw    (vtx_ready_raw),
        .vtx_slot         (vtx_slot),
        .vtx_pos          (vtx_pos),
        .vtx_last         (vtx_last),
        .batch_ready      (batch_ready),
        .next_batch_ready (next_batch_ready),
        .read_valid       (read_valid),
        .read_slot        (read_slot),
        .read_data        (read_data),
        .batch_release    (batch_release)
    );

    // assembly and classifier
    logic          prim_ready_raw;
    logic          slot_available;
    logic [4:0]    next_slot;
    logic          reserve;
    logic          vertex_valid;
    vertex_t       vertex;
    vertex_tag_t   vertex_tag;
    logic          decision_valid;
    logic          decision_accept;
    logic          decision_clip;
    logic          clip_push;
    vertex_t [2:0] clip_vertices;
    logic [4:0]    clip_slot;
    logic [23:0]   clip_id;
    logic [4:0]    clip_planes;
    logic [2:0]    clip_free;
    logic          emit_request;
    logic          emit_grant;
    logic          primitive_accepted;
    logic          assembly_rejected;
    logic          nonfinite_rejected;
    logic          assembly_idle;

    tbn_assembly u_assembly (
        .clk              (gpu_clk),
        .reset            (gpu_reset),
        .scan_en          (scan_en),
        .configuration    (configuration),
        .accept_enable    (accept_enable),
        .prim_valid       (prim_valid),
        .prim_ready_raw   (prim_ready_raw),
        .prim_id          (prim_id),
        .prim_slot0       (prim_slot0),
        .prim_slot1       (prim_slot1),
        .prim_slot2       (prim_slot2),
        .prim_last        (prim_last),
        .batch_ready      (batch_ready),
        .next_batch_ready (next_batch_ready),
        .read_valid       (read_valid),
        .read_slot        (read_slot),
        .read_data        (read_data),
        .batch_release    (batch_release),
        .slot_available   (slot_available),
        .next_slot        (next_slot),
        .reserve          (reserve),
        .vertex_valid     (vertex_valid),
        .vertex           (vertex),
        .vertex_tag       (vertex_tag),
        .decision_valid   (decision_valid),
        .decision_accept  (decision_accept),
        .decision_clip    (decision_clip),
        .clip_push        (clip_push),
        .clip_vertices    (clip_vertices),
        .clip_slot        (clip_slot),
        .clip_id          (clip_id),
        .clip_planes      (clip_planes),
        .clip_free        (clip_free),
        .emit_request     (emit_request),
        .emit_grant       (emit_grant),
        .prim_accepted    (primitive_accepted),
        .rejected         (assembly_rejected),
        .nonfinite        (nonfinite_rejected),
        .idle             (assembly_idle)
    );

    // clipper
    logic          emit_valid;
    logic [95:0]   emit_position;
    vertex_t       emit_vertex;
    vertex_tag_t   emit_tag;
    logic          record_valid;
    memory_write_t record_write;
    logic          record_ready;
    logic          clip_stop;
    logic          clip_taken;
    logic          clipper_rejected;
    logic          polygon_dropped;
    logic          clipper_idle;

    tbn_clipper u_clipper (
        .clk           (gpu_clk),
        .reset         (gpu_reset),
        .scan_en       (scan_en),
        .configuration (configuration),
        .frame_start   (frame_start),
        .resume        (resume),
        .clip_push     (clip_push),
        .clip_vertices (clip_vertices),
        .clip_slot     (clip_slot),
        .clip_id       (clip_id),
        .clip_planes   (clip_planes),
        .clip_free     (clip_free),
        .emit_request  (emit_request),
        .emit_grant    (emit_grant),
        .emit_valid    (emit_valid),
        .emit_vertex   (emit_position),
        .emit_tag      (emit_tag),
        .record_valid  (record_valid),
        .record_write  (record_write),
        .record_ready  (record_ready),
        .clip_stop     (clip_stop),
        .clip_taken    (clip_taken),
        .rejected      (clipper_rejected),
        .dropped       (polygon_dropped),
        .idle          (clipper_idle)
    );

    // The clipper sends x, y and w only, and projection ignores z
    assign emit_vertex.x = emit_position[31:0];
    assign emit_vertex.y = emit_position[63:32];
    assign emit_vertex.z = 32'd0;
    assign emit_vertex.w = emit_position[95:64];

    // projection
    logic        projected_valid;
    logic [23:0] screen_x;
    logic [23:0] screen_y;
    logic        saturated;
    vertex_tag_t projected_tag;
    logic        project_idle;

    tbn_project u_project (
        .clk             (gpu_clk),
        .reset           (gpu_reset),
        .scan_en         (scan_en),
        .configuration   (configuration),
        .vertex_valid    (vertex_valid),
        .vertex          (vertex),
        .vertex_tag      (vertex_tag),
        .emit_valid      (emit_valid),
        .emit_vertex     (emit_vertex),
        .emit_tag        (emit_tag),
        .projected_valid (projected_valid),
        .screen_x        (screen_x),
        .screen_y        (screen_y),
        .saturated       (saturated),
        .projected_tag   (projected_tag),
        .idle            (project_idle)
    );

    // setup
    logic       event_valid;
    logic [4:0] event_slot;
    logic [2:0] event_position;
    logic       event_has_triangle;
    triangle_t  event_triangle;
    logic       event_done;
    logic       triangle_culled;
    logic       triangle_binned;
    logic       saturated_used;
    logic       setup_idle;

    tbn_setup u_setup (
        .clk                (gpu_clk),
        .reset              (gpu_reset),
        .scan_en            (scan_en),
        .configuration      (configuration),
        .decision_valid     (decision_valid),
        .decision_accept    (decision_accept),
        .decision_clip      (decision_clip),
        .projected_valid    (projected_valid),
        .screen_x           (screen_x),
        .screen_y           (screen_y),
        .saturated          (saturated),
        .projected_tag      (projected_tag),
        .event_valid        (event_valid),
        .event_slot         (event_slot),
        .event_position     (event_position),
        .event_has_triangle (event_has_triangle),
        .event_triangle     (event_triangle),
        .event_done         (event_done),
        .culled             (triangle_culled),
        .binned             (triangle_binned),
        .saturated_used     (saturated_used),
        .idle               (setup_idle)
    );

    // reorder buffer
    logic      triangle_valid;
    triangle_t triangle;
    logic      triangle_ready;
    logic      reorder_idle;

    tbn_reorder u_reorder (
        .clk                (gpu_clk),
        .reset              (gpu_reset),
        .scan_en            (scan_en),
        .slot_available     (slot_available),
        .next_slot          (next_slot),
        .reserve            (reserve),
        .event_valid        (event_valid),
        .event_slot         (event_slot),
        .event_position     (event_position),
        .event_has_triangle (event_has_triangle),
        .event_triangle     (event_triangle),
        .event_done         (event_done),
        .triangle_valid     (triangle_valid),
        .triangle           (triangle),
        .triangle_ready     (triangle_ready),
        .idle               (reorder_idle)
    );

    // binner
    logic                         clear_busy;
    logic                         end_walk_start;
    logic                         end_walk_busy;
    logic                         heap_stop;
    logic [25:0]                  heap_next;
    logic [$clog2(LANES + 1)-1:0] entries_written;
    logic                         binner_idle;
    logic [3:0]                   entry_valid;
    list_word_t [3:0]             entry;
    logic [3:0][FREE_WIDTH-1:0]   entry_free;

    tbn_binner #(
        .LANES (LANES)
    ) u_binner (
        .clk             (gpu_clk),
        .reset           (gpu_reset),
        .scan_en         (scan_en),
        .configuration   (configuration),
        .frame_start     (frame_start),
        .resume          (resume),
        .triangle_valid  (triangle_valid),
        .triangle        (triangle),
        .triangle_ready  (triangle_ready),
        .entry_valid     (entry_valid),
        .entry           (entry),
        .entry_free      (entry_free),
        .clear_busy      (clear_busy),
        .end_walk_start  (end_walk_start),
        .end_walk_busy   (end_walk_busy),
        .heap_stop       (heap_stop),
        .heap_next       (heap_next),
        .entries_written (entries_written),
        .idle            (binner_idle)
    );

    // list writer
    logic lw_valid_raw;
    logic credits_full;
    logic queues_empty;

    tbn_list_writer u_list_writer (
        .clk            (gpu_clk),
        .reset          (gpu_reset),
        .scan_en        (scan_en),
        .configuration  (configuration),
        .frame_start    (frame_start),
        .resume         (resume),
        .end_walk_start (end_walk_start),
        .entry_valid    (entry_valid),
        .entry          (entry),
        .entry_free     (entry_free),
        .record_valid   (record_valid),
        .record_write   (record_write),
        .record_ready   (record_ready),
        .lw_credit      (lw_credit),
        .lw_valid       (lw_valid_raw),
        .lw_addr        (lw_addr),
        .lw_data        (lw_data),
        .lw_strb        (lw_strb),
        .credits_full   (credits_full),
        .queues_empty   (queues_empty)
    );

    // frame control and register file
    logic             command_request;
    logic [2:0]       command_code;
    config_t          shadow;
    logic             command_acknowledge;
    logic             publish_request;
    logic             publish_acknowledge;
    logic [4:0]       snapshot_status;
    logic [5:0]       snapshot_events;
    logic [7:0][31:0] snapshot_counters;
    logic [25:0]      snapshot_heap_next;
    logic             units_idle;
    logic [3:0]       entry_count;

    assign entry_count = 4'(entries_written);

    assign units_idle = assembly_idle && clipper_idle && project_idle && setup_idle && reorder_idle && binner_idle;

    tbn_control u_control (
        .clk                 (gpu_clk),
        .reset               (gpu_reset),
        .scan_en             (scan_en),
        .command_request     (command_request),
        .command_code        (command_code),
        .shadow              (shadow),
        .command_acknowledge (command_acknowledge),
        .publish_request     (publish_request),
        .publish_acknowledge (publish_acknowledge),
        .snapshot_status     (snapshot_status),
        .snapshot_events     (snapshot_events),
        .snapshot_counters   (snapshot_counters),
        .snapshot_heap_next  (snapshot_heap_next),
        .configuration       (configuration),
        .frame_start         (frame_start),
        .resume              (resume),
        .accept_enable       (accept_enable),
        .clear_busy          (clear_busy),
        .end_walk_start      (end_walk_start),
        .end_walk_busy       (end_walk_busy),
        .units_idle          (units_idle),
        .queues_empty        (queues_empty),
        .credits_full        (credits_full),
        .heap_stop           (heap_stop),
        .clip_stop           (clip_stop),
        .heap_next           (heap_next),
        .primitive_accepted  (primitive_accepted),
        .triangle_binned     (triangle_binned),
        .clip_record_taken   (clip_taken),
        .triangles_rejected  (2'(assembly_rejected) + 2'(clipper_rejected)),
        .nonfinite_rejected  (nonfinite_rejected),
        .polygon_dropped     (polygon_dropped),
        .triangle_culled     (triangle_culled),
        .entries_written     (entry_count),
        .vertex_saturated    (saturated_used)
    );

    tbn_regs u_regs (
        .clk                 (fab_clk),
        .reset               (fab_reset),
        .reset_pin_n         (fab_rst_n),
        .scan_en             (scan_en),
        .ahb_hsel            (ahb_hsel),
        .ahb_haddr           (ahb_haddr),
        .ahb_htrans          (ahb_htrans),
        .ahb_hwrite          (ahb_hwrite),
        .ahb_hsize           (ahb_hsize),
        .ahb_hwdata          (ahb_hwdata),
        .ahb_hready          (ahb_hready),
        .ahb_hrdata          (ahb_hrdata),
        .ahb_hreadyout       (ahb_hreadyout),
        .ahb_hresp           (ahb_hresp),
        .irq                 (irq),
        .command_request     (command_request),
        .command_code        (command_code),
        .shadow              (shadow),
        .command_acknowledge (command_acknowledge),
        .publish_request     (publish_request),
        .publish_acknowledge (publish_acknowledge),
        .snapshot_status     (snapshot_status),
        .snapshot_events     (snapshot_events),
        .snapshot_counters   (snapshot_counters),
        .snapshot_heap_next  (snapshot_heap_next),
        .gpu_in_reset        (gpu_reset)
    );

    // Stream outputs are gated by the asynchronously asserted reset, so no
    // transfer completes at the first edge after gpu_rst_n falls
    assign vtx_ready = vtx_ready_raw && !gpu_reset;
    assign prim_ready = prim_ready_raw && !gpu_reset;
    assign lw_valid = lw_valid_raw && !gpu_reset;

    // scan chains are stitched by the flow
    assign scan_out = 16'd0;

    logic unused_scan_in;
    assign unused_scan_in = ^scan_in;

endmodule
