// Oxlip-IME block top: fabric split, read merge, register ring and eight channel partitions.
module oxlip_ime (
  // CLOCKS, RESETS AND TEST
  input  logic           clk,
  input  logic           rst_n,
  input  logic           ring_clk,
  input  logic           ring_rst_n,
  input  logic           scan_en,
  input  logic           test_mode,
  input  logic [8:0]     scan_in,
  output logic [8:0]     scan_out,

  // FABRIC PORT 0
  input  logic           fab0_req_valid,
  output logic           fab0_req_ready,
  input  logic           fab0_req_write,
  input  logic [44:0]    fab0_req_addr,
  input  logic [3:0]     fab0_req_key,
  input  logic [7:0]     fab0_req_id,
  input  logic           fab0_wdat_valid,
  output logic           fab0_wdat_ready,
  input  logic [255:0]   fab0_wdat_data,
  output logic           fab0_rsp_valid,
  input  logic           fab0_rsp_ready,
  output logic [255:0]   fab0_rsp_data,
  output logic [7:0]     fab0_rsp_id,
  output logic           fab0_rsp_beat,
  output logic           fab0_rsp_err,

  // FABRIC PORT 1
  input  logic           fab1_req_valid,
  output logic           fab1_req_ready,
  input  logic           fab1_req_write,
  input  logic [44:0]    fab1_req_addr,
  input  logic [3:0]     fab1_req_key,
  input  logic [7:0]     fab1_req_id,
  input  logic           fab1_wdat_valid,
  output logic           fab1_wdat_ready,
  input  logic [255:0]   fab1_wdat_data,
  output logic           fab1_rsp_valid,
  input  logic           fab1_rsp_ready,
  output logic [255:0]   fab1_rsp_data,
  output logic [7:0]     fab1_rsp_id,
  output logic           fab1_rsp_beat,
  output logic           fab1_rsp_err,

  // FABRIC PORT 2
  input  logic           fab2_req_valid,
  output logic           fab2_req_ready,
  input  logic           fab2_req_write,
  input  logic [44:0]    fab2_req_addr,
  input  logic [3:0]     fab2_req_key,
  input  logic [7:0]     fab2_req_id,
  input  logic           fab2_wdat_valid,
  output logic           fab2_wdat_ready,
  input  logic [255:0]   fab2_wdat_data,
  output logic           fab2_rsp_valid,
  input  logic           fab2_rsp_ready,
  output logic [255:0]   fab2_rsp_data,
  output logic [7:0]     fab2_rsp_id,
  output logic           fab2_rsp_beat,
  output logic           fab2_rsp_err,

  // FABRIC PORT 3
  input  logic           fab3_req_valid,
  output logic           fab3_req_ready,
  input  logic           fab3_req_write,
  input  logic [44:0]    fab3_req_addr,
  input  logic [3:0]     fab3_req_key,
  input  logic [7:0]     fab3_req_id,
  input  logic           fab3_wdat_valid,
  output logic           fab3_wdat_ready,
  input  logic [255:0]   fab3_wdat_data,
  output logic           fab3_rsp_valid,
  input  logic           fab3_rsp_ready,
  output logic [255:0]   fab3_rsp_data,
  output logic [7:0]     fab3_rsp_id,
  output logic           fab3_rsp_beat,
  output logic           fab3_rsp_err,

  // CHANNEL 0
  output logic           ch0_cmd_valid,
  input  logic           ch0_cmd_ready,
  output logic           ch0_cmd_write,
  output logic [41:0]    ch0_cmd_addr,
  output logic [5:0]     ch0_cmd_tag,
  output logic           ch0_wdat_valid,
  input  logic           ch0_wdat_ready,
  output logic [127:0]   ch0_wdat_data,
  input  logic           ch0_rdat_valid,
  output logic           ch0_rdat_ready,
  input  logic [127:0]   ch0_rdat_data,
  input  logic [5:0]     ch0_rdat_tag,
  output logic           ch0_meta_valid,
  input  logic           ch0_meta_ready,
  output logic           ch0_meta_write,
  output logic [39:0]    ch0_meta_addr,
  output logic           ch0_meta_tag,
  output logic [63:0]    ch0_meta_data,
  input  logic           ch0_fill_valid,
  output logic           ch0_fill_ready,
  input  logic [63:0]    ch0_fill_data,
  input  logic           ch0_fill_tag,
  output logic           ch0_sync_valid,
  input  logic           ch0_sync_ready,

  // CHANNEL 1
  output logic           ch1_cmd_valid,
  input  logic           ch1_cmd_ready,
  output logic           ch1_cmd_write,
  output logic [41:0]    ch1_cmd_addr,
  output logic [5:0]     ch1_cmd_tag,
  output logic           ch1_wdat_valid,
  input  logic           ch1_wdat_ready,
  output logic [127:0]   ch1_wdat_data,
  input  logic           ch1_rdat_valid,
  output logic           ch1_rdat_ready,
  input  logic [127:0]   ch1_rdat_data,
  input  logic [5:0]     ch1_rdat_tag,
  output logic           ch1_meta_valid,
  input  logic           ch1_meta_ready,
  output logic           ch1_meta_write,
  output logic [39:0]    ch1_meta_addr,
  output logic           ch1_meta_tag,
  output logic [63:0]    ch1_meta_data,
  input  logic           ch1_fill_valid,
  output logic           ch1_fill_ready,
  input  logic [63:0]    ch1_fill_data,
  input  logic           ch1_fill_tag,
  output logic           ch1_sync_valid,
  input  logic           ch1_sync_ready,

  // CHANNEL 2
  output logic           ch2_cmd_valid,
  input  logic           ch2_cmd_ready,
  output logic           ch2_cmd_write,
  output logic [41:0]    ch2_cmd_addr,
  output logic [5:0]     ch2_cmd_tag,
  output logic           ch2_wdat_valid,
  input  logic           ch2_wdat_ready,
  output logic [127:0]   ch2_wdat_data,
  input  logic           ch2_rdat_valid,
  output logic           ch2_rdat_ready,
  input  logic [127:0]   ch2_rdat_data,
  input  logic [5:0]     ch2_rdat_tag,
  output logic           ch2_meta_valid,
  input  logic           ch2_meta_ready,
  output logic           ch2_meta_write,
  output logic [39:0]    ch2_meta_addr,
  output logic           ch2_meta_tag,
  output logic [63:0]    ch2_meta_data,
  input  logic           ch2_fill_valid,
  output logic           ch2_fill_ready,
  input  logic [63:0]    ch2_fill_data,
  input  logic           ch2_fill_tag,
  output logic           ch2_sync_valid,
  input  logic           ch2_sync_ready,

  // CHANNEL 3
  output logic           ch3_cmd_valid,
  input  logic           ch3_cmd_ready,
  output logic           ch3_cmd_write,
  output logic [41:0]    ch3_cmd_addr,
  output logic [5:0]     ch3_cmd_tag,
  output logic           ch3_wdat_valid,
  input  logic           ch3_wdat_ready,
  output logic [127:0]   ch3_wdat_data,
  input  logic           ch3_rdat_valid,
  output logic           ch3_rdat_ready,
  input  logic [127:0]   ch3_rdat_data,
  input  logic [5:0]     ch3_rdat_tag,
  output logic           ch3_meta_valid,
  input  logic           ch3_meta_ready,
  output logic           ch3_meta_write,
  output logic [39:0]    ch3_meta_addr,
  output logic           ch3_meta_tag,
  output logic [63:0]    ch3_meta_data,
  input  logic           ch3_fill_valid,
  output logic           ch3_fill_ready,
  input  logic [63:0]    ch3_fill_data,
  input  logic           ch3_fill_tag,
  output logic           ch3_sync_valid,
  input  logic           ch3_sync_ready,

  // CHANNEL 4
  output logic           ch4_cmd_valid,
  input  logic           ch4_cmd_ready,
  output logic           ch4_cmd_write,
  output logic [41:0]    ch4_cmd_addr,
  output logic [5:0]     ch4_cmd_tag,
  output logic           ch4_wdat_valid,
  input  logic           ch4_wdat_ready,
  output logic [127:0]   ch4_wdat_data,
  input  logic           ch4_rdat_valid,
  output logic           ch4_rdat_ready,
  input  logic [127:0]   ch4_rdat_data,
  input  logic [5:0]     ch4_rdat_tag,
  output logic           ch4_meta_valid,
  input  logic           ch4_meta_ready,
  output logic           ch4_meta_write,
  output logic [39:0]    ch4_meta_addr,
  output logic           ch4_meta_tag,
  output logic [63:0]    ch4_meta_data,
  input  logic           ch4_fill_valid,
  output logic           ch4_fill_ready,
  input  logic [63:0]    ch4_fill_data,
  input  logic           ch4_fill_tag,
  output logic           ch4_sync_valid,
  input  logic           ch4_sync_ready,

  // CHANNEL 5
  output logic           ch5_cmd_valid,
  input  logic           ch5_cmd_ready,
  output logic           ch5_cmd_write,
  output logic [41:0]    ch5_cmd_addr,
  output logic [5:0]     ch5_cmd_tag,
  output logic           ch5_wdat_valid,
  input  logic           ch5_wdat_ready,
  output logic [127:0]   ch5_wdat_data,
  input  logic           ch5_rdat_valid,
  output logic           ch5_rdat_ready,
  input  logic [127:0]   ch5_rdat_data,
  input  logic [5:0]     ch5_rdat_tag,
  output logic           ch5_meta_valid,
  input  logic           ch5_meta_ready,
  output logic           ch5_meta_write,
  output logic [39:0]    ch5_meta_addr,
  output logic           ch5_meta_tag,
  output logic [63:0]    ch5_meta_data,
  input  logic           ch5_fill_valid,
  output logic           ch5_fill_ready,
  input  logic [63:0]    ch5_fill_data,
  input  logic           ch5_fill_tag,
  output logic           ch5_sync_valid,
  input  logic           ch5_sync_ready,

  // CHANNEL 6
  output logic           ch6_cmd_valid,
  input  logic           ch6_cmd_ready,
  output logic           ch6_cmd_write,
  output logic [41:0]    ch6_cmd_addr,
  output logic [5:0]     ch6_cmd_tag,
  output logic           ch6_wdat_valid,
  input  logic           ch6_wdat_ready,
  output logic [127:0]   ch6_wdat_data,
  input  logic           ch6_rdat_valid,
  output logic           ch6_rdat_ready,
  input  logic [127:0]   ch6_rdat_data,
  input  logic [5:0]     ch6_rdat_tag,
  output logic           ch6_meta_valid,
  input  logic           ch6_meta_ready,
  output logic           ch6_meta_write,
  output logic [39:0]    ch6_meta_addr,
  output logic           ch6_meta_tag,
  output logic [63:0]    ch6_meta_data,
  input  logic           ch6_fill_valid,
  output logic           ch6_fill_ready,
  input  logic [63:0]    ch6_fill_data,
  input  logic           ch6_fill_tag,
  output logic           ch6_sync_valid,
  input  logic           ch6_sync_ready,

  // CHANNEL 7
  output logic           ch7_cmd_valid,
  input  logic           ch7_cmd_ready,
  output logic           ch7_cmd_write,
  output logic [41:0]    ch7_cmd_addr,
  output logic [5:0]     ch7_cmd_tag,
  output logic           ch7_wdat_valid,
  input  logic           ch7_wdat_ready,
  output logic [127:0]   ch7_wdat_data,
  input  logic           ch7_rdat_valid,
  output logic           ch7_rdat_ready,
  input  logic [127:0]   ch7_rdat_data,
  input  logic [5:0]     ch7_rdat_tag,
  output logic           ch7_meta_valid,
  input  logic           ch7_meta_ready,
  output logic           ch7_meta_write,
  output logic [39:0]    ch7_meta_addr,
  output logic           ch7_meta_tag,
  output logic [63:0]    ch7_meta_data,
  input  logic           ch7_fill_valid,
  output logic           ch7_fill_ready,
  input  logic [63:0]    ch7_fill_data,
  input  logic           ch7_fill_tag,
  output logic           ch7_sync_valid,
  input  logic           ch7_sync_ready,

  // RING
  input  logic           ring_in_valid,
  output logic           ring_in_ready,
  input  logic           ring_in_first,
  input  logic [15:0]    ring_in_data,
  output logic           ring_out_valid,
  input  logic           ring_out_ready,
  output logic           ring_out_first,
  output logic [15:0]    ring_out_data
);

  // Must equal the default of ime_channel, which is instantiated without overrides.
  localparam int KEY_SLOTS = 4;

  // RESETS
  logic rst_n_core;
  logic rst_n_ring;

  reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_core)
  );

  reset_sync u_ring_rst_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_ring)
  );

  // FABRIC BUSES
  logic [3:0]          fab_req_valid;
  logic [3:0]          fab_req_ready;
  logic [3:0]          fab_req_write;
  logic [3:0][44:0]    fab_req_addr;
  logic [3:0][3:0]     fab_req_key;
  logic [3:0][7:0]     fab_req_id;
  logic [3:0]          fab_wdat_valid;
  logic [3:0]          fab_wdat_ready;
  logic [3:0][255:0]   fab_wdat_data;
  logic [3:0]          fab_rsp_valid;
  logic [3:0]          fab_rsp_ready;
  logic [3:0][255:0]   fab_rsp_data;
  logic [3:0][7:0]     fab_rsp_id;
  logic [3:0]          fab_rsp_beat;
  logic [3:0]          fab_rsp_err;

  assign fab_req_valid[0] = fab0_req_valid;
  assign fab_req_valid[1] = fab1_req_valid;
  assign fab_req_valid[2] = fab2_req_valid;
  assign fab_req_valid[3] = fab3_req_valid;

  assign fab0_req_ready = fab_req_ready[0];
  assign fab1_req_ready = fab_req_ready[1];
  assign fab2_req_ready = fab_req_ready[2];
  assign fab3_req_ready = fab_req_ready[3];

  assign fab_req_write[0] = fab0_req_write;
  assign fab_req_write[1] = fab1_req_write;
  assign fab_req_write[2] = fab2_req_write;
  assign fab_req_write[3] = fab3_req_write;

  assign fab_req_addr[0] = fab0_req_addr;
  assign fab_req_addr[1] = fab1_req_addr;
  assign fab_req_addr[2] = fab2_req_addr;
  assign fab_req_addr[3] = fab3_req_addr;

  assign fab_req_key[0] = fab0_req_key;
  assign fab_req_key[1] = fab1_req_key;
  assign fab_req_key[2] = fab2_req_key;
  assign fab_req_key[3] = fab3_req_key;

  assign fab_req_id[0] = fab0_req_id;
  assign fab_req_id[1] = fab1_req_id;
  assign fab_req_id[2] = fab2_req_id;
  assign fab_req_id[3] = fab3_req_id;

  assign fab_wdat_valid[0] = fab0_wdat_valid;
  assign fab_wdat_valid[1] = fab1_wdat_valid;
  assign fab_wdat_valid[2] = fab2_wdat_valid;
  assign fab_wdat_valid[3] = fab3_wdat_valid;

  assign fab0_wdat_ready = fab_wdat_ready[0];
  assign fab1_wdat_ready = fab_wdat_ready[1];
  assign fab2_wdat_ready = fab_wdat_ready[2];
  assign fab3_wdat_ready = fab_wdat_ready[3];

  assign fab_wdat_data[0] = fab0_wdat_data;
  assign fab_wdat_data[1] = fab1_wdat_data;
  assign fab_wdat_data[2] = fab2_wdat_data;
  assign fab_wdat_data[3] = fab3_wdat_data;

  assign fab0_rsp_valid = fab_rsp_valid[0];
  assign fab1_rsp_valid = fab_rsp_valid[1];
  assign fab2_rsp_valid = fab_rsp_valid[2];
  assign fab3_rsp_valid = fab_rsp_valid[3];

  assign fab_rsp_ready[0] = fab0_rsp_ready;
  assign fab_rsp_ready[1] = fab1_rsp_ready;
  assign fab_rsp_ready[2] = fab2_rsp_ready;
  assign fab_rsp_ready[3] = fab3_rsp_ready;

  assign fab0_rsp_data = fab_rsp_data[0];
  assign fab1_rsp_data = fab_rsp_data[1];
  assign fab2_rsp_data = fab_rsp_data[2];
  assign fab3_rsp_data = fab_rsp_data[3];

  assign fab0_rsp_id = fab_rsp_id[0];
  assign fab1_rsp_id = fab_rsp_id[1];
  assign fab2_rsp_id = fab_rsp_id[2];
  assign fab3_rsp_id = fab_rsp_id[3];

  assign fab0_rsp_beat = fab_rsp_beat[0];
  assign fab1_rsp_beat = fab_rsp_beat[1];
  assign fab2_rsp_beat = fab_rsp_beat[2];
  assign fab3_rsp_beat = fab_rsp_beat[3];

  assign fab0_rsp_err = fab_rsp_err[0];
  assign fab1_rsp_err = fab_rsp_err[1];
  assign fab2_rsp_err = fab_rsp_err[2];
  assign fab3_rsp_err = fab_rsp_err[3];

  // PARTITION BUSES
  logic [7:0]          part_req_valid;
  logic [7:0]          part_req_ready;
  logic [7:0]          part_req_write;
  logic [7:0][44:0]    part_req_addr;
  logic [7:0][3:0]     part_req_key;
  logic [7:0][9:0]     part_req_id;
  logic [7:0]          part_wdat_valid;
  logic [7:0]          part_wdat_ready;
  logic [7:0][127:0]   part_wdat_data;
  logic [7:0]          part_rsp_valid;
  logic [7:0]          part_rsp_ready;
  logic [7:0][127:0]   part_rsp_data;
  logic [7:0][9:0]     part_rsp_id;
  logic [7:0][1:0]     part_rsp_beat;
  logic [7:0]          part_rsp_err;
  logic [7:0]          part_cfg_valid;
  logic [7:0]          part_cfg_ready;
  logic [7:0][4:0]     part_cfg_addr;
  logic [7:0][127:0]   part_cfg_data;
  logic [7:0]          part_sts_overflow;
  logic [7:0]          part_sts_warning;
  logic [7:0]          part_sts_key_error;
  logic [7:0]          part_sts_flush_busy;
  logic [7:0]          part_sts_flush_done;
  logic [7:0][7:0]     part_sts_drop_count;
  logic [7:0][44:0]    part_sts_warn_addr;
  logic [7:0][3:0]     part_sts_warn_key;
  logic [7:0][14:0]    part_sts_key_enable;
  logic                split_idle;

  // SCAN
  // Chain k runs through bit k of every partition in channel order. Chain 8 belongs
  // to the ring domain and is stitched after placement.
  logic [8:0][7:0]     scan_link;
  logic                scan_in_ring_unused;

  assign scan_in_ring_unused = scan_in[8];
  assign scan_link[0] = scan_in[7:0];
  assign scan_out[7:0] = scan_link[8];
  assign scan_out[8] = 1'b0;

  // REQUEST SPLIT
  fabric_split u_split (
    .clk            (clk),
    .rst_n          (rst_n_core),
    .scan_en        (scan_en),
    .fab_req_valid  (fab_req_valid),
    .fab_req_ready  (fab_req_ready),
    .fab_req_write  (fab_req_write),
    .fab_req_addr   (fab_req_addr),
    .fab_req_key    (fab_req_key),
    .fab_req_id     (fab_req_id),
    .fab_wdat_valid (fab_wdat_valid),
    .fab_wdat_ready (fab_wdat_ready),
    .fab_wdat_data  (fab_wdat_data),
    .req_valid      (part_req_valid),
    .req_ready      (part_req_ready),
    .req_write      (part_req_write),
    .req_addr       (part_req_addr),
    .req_key        (part_req_key),
    .req_id         (part_req_id),
    .wdat_valid     (part_wdat_valid),
    .wdat_ready     (part_wdat_ready),
    .wdat_data      (part_wdat_data),
    .idle           (split_idle)
  );

  // READ MERGE
  read_merge u_merge (
    .clk           (clk),
    .rst_n         (rst_n_core),
    .scan_en       (scan_en),
    .rsp_valid     (part_rsp_valid),
    .rsp_ready     (part_rsp_ready),
    .rsp_data      (part_rsp_data),
    .rsp_id        (part_rsp_id),
    .rsp_beat      (part_rsp_beat),
    .rsp_err       (part_rsp_err),
    .fab_rsp_valid (fab_rsp_valid),
    .fab_rsp_ready (fab_rsp_ready),
    .fab_rsp_data  (fab_rsp_data),
    .fab_rsp_id    (fab_rsp_id),
    .fab_rsp_beat  (fab_rsp_beat),
    .fab_rsp_err   (fab_rsp_err)
  );

  // REGISTER RING
  reg_ring #(
    .KEY_SLOTS (KEY_SLOTS)
  ) u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (rst_n_ring),
    .clk            (clk),
    .rst_n          (rst_n_core),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .cfg_valid      (part_cfg_valid),
    .cfg_ready      (part_cfg_ready),
    .cfg_addr       (part_cfg_addr),
    .cfg_data       (part_cfg_data),
    .sts_overflow   (part_sts_overflow),
    .sts_warning    (part_sts_warning),
    .sts_key_error  (part_sts_key_error),
    .sts_flush_busy (part_sts_flush_busy),
    .sts_flush_done (part_sts_flush_done),
    .sts_drop_count (part_sts_drop_count),
    .sts_warn_addr  (part_sts_warn_addr),
    .sts_warn_key   (part_sts_warn_key),
    .sts_key_enable (part_sts_key_enable),
    .split_idle     (split_idle)
  );

  // CHANNEL 0
  ime_channel u_chan0 (
    .clk            (clk),
    .rst_n          (rst_n_core),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_link[0]),
    .scan_out       (scan_link[1]),
    .req_valid      (part_req_valid[0]),
    .req_ready      (part_req_ready[0]),
    .req_write      (part_req_write[0]),
    .req_addr       (part_req_addr[0]),
    .req_key        (part_req_key[0]),
    .req_id         (part_req_id[0]),
    .wdat_valid     (part_wdat_valid[0]),
    .wdat_ready     (part_wdat_ready[0]),
    .wdat_data      (part_wdat_data[0]),
    .rsp_valid      (part_rsp_valid[0]),
    .rsp_ready      (part_rsp_ready[0]),
    .rsp_data       (part_rsp_data[0]),
    .rsp_id         (part_rsp_id[0]),
    .rsp_beat       (part_rsp_beat[0]),
    .rsp_err        (part_rsp_err[0]),
    .cfg_valid      (part_cfg_valid[0]),
    .cfg_ready      (part_cfg_ready[0]),
    .cfg_addr       (part_cfg_addr[0]),
    .cfg_data       (part_cfg_data[0]),
    .sts_overflow   (part_sts_overflow[0]),
    .sts_warning    (part_sts_warning[0]),
    .sts_key_error  (part_sts_key_error[0]),
    .sts_flush_busy (part_sts_flush_busy[0]),
    .sts_flush_done (part_sts_flush_done[0]),
    .sts_drop_count (part_sts_drop_count[0]),
    .sts_warn_addr  (part_sts_warn_addr[0]),
    .sts_warn_key   (part_sts_warn_key[0]),
    .sts_key_enable (part_sts_key_enable[0]),
    .ch_cmd_valid    (ch0_cmd_valid),
    .ch_cmd_ready    (ch0_cmd_ready),
    .ch_cmd_write    (ch0_cmd_write),
    .ch_cmd_addr     (ch0_cmd_addr),
    .ch_cmd_tag      (ch0_cmd_tag),
    .ch_wdat_valid   (ch0_wdat_valid),
    .ch_wdat_ready   (ch0_wdat_ready),
    .ch_wdat_data    (ch0_wdat_data),
    .ch_rdat_valid   (ch0_rdat_valid),
    .ch_rdat_ready   (ch0_rdat_ready),
    .ch_rdat_data    (ch0_rdat_data),
    .ch_rdat_tag     (ch0_rdat_tag),
    .ch_meta_valid   (ch0_meta_valid),
    .ch_meta_ready   (ch0_meta_ready),
    .ch_meta_write   (ch0_meta_write),
    .ch_meta_addr    (ch0_meta_addr),
    .ch_meta_tag     (ch0_meta_tag),
    .ch_meta_data    (ch0_meta_data),
    .ch_fill_valid   (ch0_fill_valid),
    .ch_fill_ready   (ch0_fill_ready),
    .ch_fill_data    (ch0_fill_data),
    .ch_fill_tag     (ch0_fill_tag),
    .ch_sync_valid   (ch0_sync_valid),
    .ch_sync_ready   (ch0_sync_ready)
  );

  // CHANNEL 1
  ime_channel u_chan1 (
    .clk            (clk),
    .rst_n          (rst_n_core),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_link[1]),
    .scan_out       (scan_link[2]),
    .req_valid      (part_req_valid[1]),
    .req_ready      (part_req_ready[1]),
    .req_write      (part_req_write[1]),
    .req_addr       (part_req_addr[1]),
    .req_key        (part_req_key[1]),
    .req_id         (part_req_id[1]),
    .wdat_valid     (part_wdat_valid[1]),
    .wdat_ready     (part_wdat_ready[1]),
    .wdat_data      (part_wdat_data[1]),
    .rsp_valid      (part_rsp_valid[1]),
    .rsp_ready      (part_rsp_ready[1]),
    .rsp_data       (part_rsp_data[1]),
    .rsp_id         (part_rsp_id[1]),
    .rsp_beat       (part_rsp_beat[1]),
    .rsp_err        (part_rsp_err[1]),
    .cfg_valid      (part_cfg_valid[1]),
    .cfg_ready      (part_cfg_ready[1]),
    .cfg_addr       (part_cfg_addr[1]),
    .cfg_data       (part_cfg_data[1]),
    .sts_overflow   (part_sts_overflow[1]),
    .sts_warning    (part_sts_warning[1]),
    .sts_key_error  (part_sts_key_error[1]),
    .sts_flush_busy (part_sts_flush_busy[1]),
    .sts_flush_done (part_sts_flush_done[1]),
    .sts_drop_count (part_sts_drop_count[1]),
    .sts_warn_addr  (part_sts_warn_addr[1]),
    .sts_warn_key   (part_sts_warn_key[1]),
    .sts_key_enable (part_sts_key_enable[1]),
    .ch_cmd_valid    (ch1_cmd_valid),
    .ch_cmd_ready    (ch1_cmd_ready),
    .ch_cmd_write    (ch1_cmd_write),
    .ch_cmd_addr     (ch1_cmd_addr),
    .ch_cmd_tag      (ch1_cmd_tag),
    .ch_wdat_valid   (ch1_wdat_valid),
    .ch_wdat_ready   (ch1_wdat_ready),
    .ch_wdat_data    (ch1_wdat_data),
    .ch_rdat_valid   (ch1_rdat_valid),
    .ch_rdat_ready   (ch1_rdat_ready),
    .ch_rdat_data    (ch1_rdat_data),
    .ch_rdat_tag     (ch1_rdat_tag),
    .ch_meta_valid   (ch1_meta_valid),
    .ch_meta_ready   (ch1_meta_ready),
    .ch_meta_write   (ch1_meta_write),
    .ch_meta_addr    (ch1_meta_addr),
    .ch_meta_tag     (ch1_meta_tag),
    .ch_meta_data    (ch1_meta_data),
    .ch_fill_valid   (ch1_fill_valid),
    .ch_fill_ready   (ch1_fill_ready),
    .ch_fill_data    (ch1_fill_data),
    .ch_fill_tag     (ch1_fill_tag),
    .ch_sync_valid   (ch1_sync_valid),
    .ch_sync_ready   (ch1_sync_ready)
  );

  // CHANNEL 2
  ime_channel u_chan2 (
    .clk            (clk),
    .rst_n          (rst_n_core),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_link[2]),
    .scan_out       (scan_link[3]),
    .req_valid      (part_req_valid[2]),
    .req_ready      (part_req_ready[2]),
    .req_write      (part_req_write[2]),
    .req_addr       (part_req_addr[2]),
    .req_key        (part_req_key[2]),
    .req_id         (part_req_id[2]),
    .wdat_valid     (part_wdat_valid[2]),
    .wdat_ready     (part_wdat_ready[2]),
    .wdat_data      (part_wdat_data[2]),
    .rsp_valid      (part_rsp_valid[2]),
    .rsp_ready      (part_rsp_ready[2]),
    .rsp_data       (part_rsp_data[2]),
    .rsp_id         (part_rsp_id[2]),
    .rsp_beat       (part_rsp_beat[2]),
    .rsp_err        (part_rsp_err[2]),
    .cfg_valid      (part_cfg_valid[2]),
    .cfg_ready      (part_cfg_ready[2]),
    .cfg_addr       (part_cfg_addr[2]),
    .cfg_data       (part_cfg_data[2]),
    .sts_overflow   (part_sts_overflow[2]),
    .sts_warning    (part_sts_warning[2]),
    .sts_key_error  (part_sts_key_error[2]),
    .sts_flush_busy (part_sts_flush_busy[2]),
    .sts_flush_done (part_sts_flush_done[2]),
    .sts_drop_count (part_sts_drop_count[2]),
    .sts_warn_addr  (part_sts_warn_addr[2]),
    .sts_warn_key   (part_sts_warn_key[2]),
    .sts_key_enable (part_sts_key_enable[2]),
    .ch_cmd_valid    (ch2_cmd_valid),
    .ch_cmd_ready    (ch2_cmd_ready),
    .ch_cmd_write    (ch2_cmd_write),
    .ch_cmd_addr     (ch2_cmd_addr),
    .ch_cmd_tag      (ch2_cmd_tag),
    .ch_wdat_valid   (ch2_wdat_valid),
    .ch_wdat_ready   (ch2_wdat_ready),
    .ch_wdat_data    (ch2_wdat_data),
    .ch_rdat_valid   (ch2_rdat_valid),
    .ch_rdat_ready   (ch2_rdat_ready),
    .ch_rdat_data    (ch2_rdat_data),
    .ch_rdat_tag     (ch2_rdat_tag),
    .ch_meta_valid   (ch2_meta_valid),
    .ch_meta_ready   (ch2_meta_ready),
    .ch_meta_write   (ch2_meta_write),
    .ch_meta_addr    (ch2_meta_addr),
    .ch_meta_tag     (ch2_meta_tag),
    .ch_meta_data    (ch2_meta_data),
    .ch_fill_valid   (ch2_fill_valid),
    .ch_fill_ready   (ch2_fill_ready),
    .ch_fill_data    (ch2_fill_data),
    .ch_fill_tag     (ch2_fill_tag),
    .ch_sync_valid   (ch2_sync_valid),
    .ch_sync_ready   (ch2_sync_ready)
  );

  // CHANNEL 3
  ime_channel u_chan3 (
    .clk            (clk),
    .rst_n          (rst_n_core),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_link[3]),
    .scan_out       (scan_link[4]),
    .req_valid      (part_req_valid[3]),
    .req_ready      (part_req_ready[3]),
    .req_write      (part_req_write[3]),
    .req_addr       (part_req_addr[3]),
    .req_key        (part_req_key[3]),
    .req_id         (part_req_id[3]),
    .wdat_valid     (part_wdat_valid[3]),
    .wdat_ready     (part_wdat_ready[3]),
    .wdat_data      (part_wdat_data[3]),
    .rsp_valid      (part_rsp_valid[3]),
    .rsp_ready      (part_rsp_ready[3]),
    .rsp_data       (part_rsp_data[3]),
    .rsp_id         (part_rsp_id[3]),
    .rsp_beat       (part_rsp_beat[3]),
    .rsp_err        (part_rsp_err[3]),
    .cfg_valid      (part_cfg_valid[3]),
    .cfg_ready      (part_cfg_ready[3]),
    .cfg_addr       (part_cfg_addr[3]),
    .cfg_data       (part_cfg_data[3]),
    .sts_overflow   (part_sts_overflow[3]),
    .sts_warning    (part_sts_warning[3]),
    .sts_key_error  (part_sts_key_error[3]),
    .sts_flush_busy (part_sts_flush_busy[3]),
    .sts_flush_done (part_sts_flush_done[3]),
    .sts_drop_count (part_sts_drop_count[3]),
    .sts_warn_addr  (part_sts_warn_addr[3]),
    .sts_warn_key   (part_sts_warn_key[3]),
    .sts_key_enable (part_sts_key_enable[3]),
    .ch_cmd_valid    (ch3_cmd_valid),
    .ch_cmd_ready    (ch3_cmd_ready),
    .ch_cmd_write    (ch3_cmd_write),
    .ch_cmd_addr     (ch3_cmd_addr),
    .ch_cmd_tag      (ch3_cmd_tag),
    .ch_wdat_valid   (ch3_wdat_valid),
    .ch_wdat_ready   (ch3_wdat_ready),
    .ch_wdat_data    (ch3_wdat_data),
    .ch_rdat_valid   (ch3_rdat_valid),
    .ch_rdat_ready   (ch3_rdat_ready),
    .ch_rdat_data    (ch3_rdat_data),
    .ch_rdat_tag     (ch3_rdat_tag),
    .ch_meta_valid   (ch3_meta_valid),
    .ch_meta_ready   (ch3_meta_ready),
    .ch_meta_write   (ch3_meta_write),
    .ch_meta_addr    (ch3_meta_addr),
    .ch_meta_tag     (ch3_meta_tag),
    .ch_meta_data    (ch3_meta_data),
    .ch_fill_valid   (ch3_fill_valid),
    .ch_fill_ready   (ch3_fill_ready),
    .ch_fill_data    (ch3_fill_data),
    .ch_fill_tag     (ch3_fill_tag),
    .ch_sync_valid   (ch3_sync_valid),
    .ch_sync_ready   (ch3_sync_ready)
  );

  // CHANNEL 4
  ime_channel u_chan4 (
    .clk            (clk),
    .rst_n          (rst_n_core),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_link[4]),
    .scan_out       (scan_link[5]),
    .req_valid      (part_req_valid[4]),
    .req_ready      (part_req_ready[4]),
    .req_write      (part_req_write[4]),
    .req_addr       (part_req_addr[4]),
    .req_key        (part_req_key[4]),
    .req_id         (part_req_id[4]),
    .wdat_valid     (part_wdat_valid[4]),
    .wdat_ready     (part_wdat_ready[4]),
    .wdat_data      (part_wdat_data[4]),
    .rsp_valid      (part_rsp_valid[4]),
    .rsp_ready      (part_rsp_ready[4]),
    .rsp_data       (part_rsp_data[4]),
    .rsp_id         (part_rsp_id[4]),
    .rsp_beat       (part_rsp_beat[4]),
    .rsp_err        (part_rsp_err[4]),
    .cfg_valid      (part_cfg_valid[4]),
    .cfg_ready      (part_cfg_ready[4]),
    .cfg_addr       (part_cfg_addr[4]),
    .cfg_data       (part_cfg_data[4]),
    .sts_overflow   (part_sts_overflow[4]),
    .sts_warning    (part_sts_warning[4]),
    .sts_key_error  (part_sts_key_error[4]),
    .sts_flush_busy (part_sts_flush_busy[4]),
    .sts_flush_done (part_sts_flush_done[4]),
    .sts_drop_count (part_sts_drop_count[4]),
    .sts_warn_addr  (part_sts_warn_addr[4]),
    .sts_warn_key   (part_sts_warn_key[4]),
    .sts_key_enable (part_sts_key_enable[4]),
    .ch_cmd_valid    (ch4_cmd_valid),
    .ch_cmd_ready    (ch4_cmd_ready),
    .ch_cmd_write    (ch4_cmd_write),
    .ch_cmd_addr     (ch4_cmd_addr),
    .ch_cmd_tag      (ch4_cmd_tag),
    .ch_wdat_valid   (ch4_wdat_valid),
    .ch_wdat_ready   (ch4_wdat_ready),
    .ch_wdat_data    (ch4_wdat_data),
    .ch_rdat_valid   (ch4_rdat_valid),
    .ch_rdat_ready   (ch4_rdat_ready),
    .ch_rdat_data    (ch4_rdat_data),
    .ch_rdat_tag     (ch4_rdat_tag),
    .ch_meta_valid   (ch4_meta_valid),
    .ch_meta_ready   (ch4_meta_ready),
    .ch_meta_write   (ch4_meta_write),
    .ch_meta_addr    (ch4_meta_addr),
    .ch_meta_tag     (ch4_meta_tag),
    .ch_meta_data    (ch4_meta_data),
    .ch_fill_valid   (ch4_fill_valid),
    .ch_fill_ready   (ch4_fill_ready),
    .ch_fill_data    (ch4_fill_data),
    .ch_fill_tag     (ch4_fill_tag),
    .ch_sync_valid   (ch4_sync_valid),
    .ch_sync_ready   (ch4_sync_ready)
  );

  // CHANNEL 5
  ime_channel u_chan5 (
    .clk            (clk),
    .rst_n          (rst_n_core),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_link[5]),
    .scan_out       (scan_link[6]),
    .req_valid      (part_req_valid[5]),
    .req_ready      (part_req_ready[5]),
    .req_write      (part_req_write[5]),
    .req_addr       (part_req_addr[5]),
    .req_key        (part_req_key[5]),
    .req_id         (part_req_id[5]),
    .wdat_valid     (part_wdat_valid[5]),
    .wdat_ready     (part_wdat_ready[5]),
    .wdat_data      (part_wdat_data[5]),
    .rsp_valid      (part_rsp_valid[5]),
    .rsp_ready      (part_rsp_ready[5]),
    .rsp_data       (part_rsp_data[5]),
    .rsp_id         (part_rsp_id[5]),
    .rsp_beat       (part_rsp_beat[5]),
    .rsp_err        (part_rsp_err[5]),
    .cfg_valid      (part_cfg_valid[5]),
    .cfg_ready      (part_cfg_ready[5]),
    .cfg_addr       (part_cfg_addr[5]),
    .cfg_data       (part_cfg_data[5]),
    .sts_overflow   (part_sts_overflow[5]),
    .sts_warning    (part_sts_warning[5]),
    .sts_key_error  (part_sts_key_error[5]),
    .sts_flush_busy (part_sts_flush_busy[5]),
    .sts_flush_done (part_sts_flush_done[5]),
    .sts_drop_count (part_sts_drop_count[5]),
    .sts_warn_addr  (part_sts_warn_addr[5]),
    .sts_warn_key   (part_sts_warn_key[5]),
    .sts_key_enable (part_sts_key_enable[5]),
    .ch_cmd_valid    (ch5_cmd_valid),
    .ch_cmd_ready    (ch5_cmd_ready),
    .ch_cmd_write    (ch5_cmd_write),
    .ch_cmd_addr     (ch5_cmd_addr),
    .ch_cmd_tag      (ch5_cmd_tag),
    .ch_wdat_valid   (ch5_wdat_valid),
    .ch_wdat_ready   (ch5_wdat_ready),
    .ch_wdat_data    (ch5_wdat_data),
    .ch_rdat_valid   (ch5_rdat_valid),
    .ch_rdat_ready   (ch5_rdat_ready),
    .ch_rdat_data    (ch5_rdat_data),
    .ch_rdat_tag     (ch5_rdat_tag),
    .ch_meta_valid   (ch5_meta_valid),
    .ch_meta_ready   (ch5_meta_ready),
    .ch_meta_write   (ch5_meta_write),
    .ch_meta_addr    (ch5_meta_addr),
    .ch_meta_tag     (ch5_meta_tag),
    .ch_meta_data    (ch5_meta_data),
    .ch_fill_valid   (ch5_fill_valid),
    .ch_fill_ready   (ch5_fill_ready),
    .ch_fill_data    (ch5_fill_data),
    .ch_fill_tag     (ch5_fill_tag),
    .ch_sync_valid   (ch5_sync_valid),
    .ch_sync_ready   (ch5_sync_ready)
  );

  // CHANNEL 6
  ime_channel u_chan6 (
    .clk            (clk),
    .rst_n          (rst_n_core),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_link[6]),
    .scan_out       (scan_link[7]),
    .req_valid      (part_req_valid[6]),
    .req_ready      (part_req_ready[6]),
    .req_write      (part_req_write[6]),
    .req_addr       (part_req_addr[6]),
    .req_key        (part_req_key[6]),
    .req_id         (part_req_id[6]),
    .wdat_valid     (part_wdat_valid[6]),
    .wdat_ready     (part_wdat_ready[6]),
    .wdat_data      (part_wdat_data[6]),
    .rsp_valid      (part_rsp_valid[6]),
    .rsp_ready      (part_rsp_ready[6]),
    .rsp_data       (part_rsp_data[6]),
    .rsp_id         (part_rsp_id[6]),
    .rsp_beat       (part_rsp_beat[6]),
    .rsp_err        (part_rsp_err[6]),
    .cfg_valid      (part_cfg_valid[6]),
    .cfg_ready      (part_cfg_ready[6]),
    .cfg_addr       (part_cfg_addr[6]),
    .cfg_data       (part_cfg_data[6]),
    .sts_overflow   (part_sts_overflow[6]),
    .sts_warning    (part_sts_warning[6]),
    .sts_key_error  (part_sts_key_error[6]),
    .sts_flush_busy (part_sts_flush_busy[6]),
    .sts_flush_done (part_sts_flush_done[6]),
    .sts_drop_count (part_sts_drop_count[6]),
    .sts_warn_addr  (part_sts_warn_addr[6]),
    .sts_warn_key   (part_sts_warn_key[6]),
    .sts_key_enable (part_sts_key_enable[6]),
    .ch_cmd_valid    (ch6_cmd_valid),
    .ch_cmd_ready    (ch6_cmd_ready),
    .ch_cmd_write    (ch6_cmd_write),
    .ch_cmd_addr     (ch6_cmd_addr),
    .ch_cmd_tag      (ch6_cmd_tag),
    .ch_wdat_valid   (ch6_wdat_valid),
    .ch_wdat_ready   (ch6_wdat_ready),
    .ch_wdat_data    (ch6_wdat_data),
    .ch_rdat_valid   (ch6_rdat_valid),
    .ch_rdat_ready   (ch6_rdat_ready),
    .ch_rdat_data    (ch6_rdat_data),
    .ch_rdat_tag     (ch6_rdat_tag),
    .ch_meta_valid   (ch6_meta_valid),
    .ch_meta_ready   (ch6_meta_ready),
    .ch_meta_write   (ch6_meta_write),
    .ch_meta_addr    (ch6_meta_addr),
    .ch_meta_tag     (ch6_meta_tag),
    .ch_meta_data    (ch6_meta_data),
    .ch_fill_valid   (ch6_fill_valid),
    .ch_fill_ready   (ch6_fill_ready),
    .ch_fill_data    (ch6_fill_data),
    .ch_fill_tag     (ch6_fill_tag),
    .ch_sync_valid   (ch6_sync_valid),
    .ch_sync_ready   (ch6_sync_ready)
  );

  // CHANNEL 7
  ime_channel u_chan7 (
    .clk            (clk),
    .rst_n          (rst_n_core),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_link[7]),
    .scan_out       (scan_link[8]),
    .req_valid      (part_req_valid[7]),
    .req_ready      (part_req_ready[7]),
    .req_write      (part_req_write[7]),
    .req_addr       (part_req_addr[7]),
    .req_key        (part_req_key[7]),
    .req_id         (part_req_id[7]),
    .wdat_valid     (part_wdat_valid[7]),
    .wdat_ready     (part_wdat_ready[7]),
    .wdat_data      (part_wdat_data[7]),
    .rsp_valid      (part_rsp_valid[7]),
    .rsp_ready      (part_rsp_ready[7]),
    .rsp_data       (part_rsp_data[7]),
    .rsp_id         (part_rsp_id[7]),
    .rsp_beat       (part_rsp_beat[7]),
    .rsp_err        (part_rsp_err[7]),
    .cfg_valid      (part_cfg_valid[7]),
    .cfg_ready      (part_cfg_ready[7]),
    .cfg_addr       (part_cfg_addr[7]),
    .cfg_data       (part_cfg_data[7]),
    .sts_overflow   (part_sts_overflow[7]),
    .sts_warning    (part_sts_warning[7]),
    .sts_key_error  (part_sts_key_error[7]),
    .sts_flush_busy (part_sts_flush_busy[7]),
    .sts_flush_done (part_sts_flush_done[7]),
    .sts_drop_count (part_sts_drop_count[7]),
    .sts_warn_addr  (part_sts_warn_addr[7]),
    .sts_warn_key   (part_sts_warn_key[7]),
    .sts_key_enable (part_sts_key_enable[7]),
    .ch_cmd_valid    (ch7_cmd_valid),
    .ch_cmd_ready    (ch7_cmd_ready),
    .ch_cmd_write    (ch7_cmd_write),
    .ch_cmd_addr     (ch7_cmd_addr),
    .ch_cmd_tag      (ch7_cmd_tag),
    .ch_wdat_valid   (ch7_wdat_valid),
    .ch_wdat_ready   (ch7_wdat_ready),
    .ch_wdat_data    (ch7_wdat_data),
    .ch_rdat_valid   (ch7_rdat_valid),
    .ch_rdat_ready   (ch7_rdat_ready),
    .ch_rdat_data    (ch7_rdat_data),
    .ch_rdat_tag     (ch7_rdat_tag),
    .ch_meta_valid   (ch7_meta_valid),
    .ch_meta_ready   (ch7_meta_ready),
    .ch_meta_write   (ch7_meta_write),
    .ch_meta_addr    (ch7_meta_addr),
    .ch_meta_tag     (ch7_meta_tag),
    .ch_meta_data    (ch7_meta_data),
    .ch_fill_valid   (ch7_fill_valid),
    .ch_fill_ready   (ch7_fill_ready),
    .ch_fill_data    (ch7_fill_data),
    .ch_fill_tag     (ch7_fill_tag),
    .ch_sync_valid   (ch7_sync_valid),
    .ch_sync_ready   (ch7_sync_ready)
  );

endmodule
