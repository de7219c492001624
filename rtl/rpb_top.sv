// Molecule-RPB read-response placement buffer
module rpb_top
  import rpb_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_core_n,
  input  logic                          clk_fab,
  input  logic                          rst_fab_n,

  // responses
  input  logic                          rsp_tvalid,
  output logic                          rsp_tready,
  input  logic [BEAT_W-1:0]             rsp_tdata,
  input  logic [KEEP_W-1:0]             rsp_tkeep,
  input  logic                          rsp_tlast,
  input  logic [39:0]                   rsp_tuser,

  // descriptors
  input  logic                          desc_valid,
  output logic                          desc_ready,
  input  logic [63:0]                   desc_data,

  // credits and reports
  output logic                          flow_credit,
  output logic                          flow_rnr,
  output logic                          flow_pub_valid,
  output logic [TAG_W-1:0]              flow_pub_tag,
  output logic                          flow_slot_free,
  output logic [QP_W-1:0]               flow_slot_qp,

  // drain
  output logic                          drn_tvalid,
  input  logic                          drn_tready,
  output logic [BEAT_W-1:0]             drn_tdata,
  output logic [KEEP_W-1:0]             drn_tkeep,
  output logic                          drn_tlast,
  output logic [READ_ID_W-1:0]          drn_tid,
  output logic [BEAT_INDEX_W+TAG_W-1:0] drn_tuser,

  // acknowledge
  input  logic                          ack_valid,
  input  logic [READ_ID_W-1:0]          ack_handle,

  // registers
  input  logic                          ahb_hsel,
  input  logic [11:0]                   ahb_haddr,
  input  logic [1:0]                    ahb_htrans,
  input  logic                          ahb_hwrite,
  input  logic [2:0]                    ahb_hsize,
  input  logic                          ahb_hready,
  input  logic [31:0]                   ahb_hwdata,
  output logic [31:0]                   ahb_hrdata,
  output logic                          ahb_hreadyout,
  output logic                          ahb_hresp,
  output logic                          ahb_irq,

  // test
  input  logic                          scan_en,
  input  logic                          scan_mode,
  input  logic [11:0]                   scan_in,
  output logic [11:0]                   scan_out
);

  // resets
  logic                          core_rst;
  logic                          core_ports_en;
  logic                          fab_rst;
  logic                          fab_ports_en;
  logic                          core_rst_fab;

  // registers
  logic                          admit_enable;
  logic                          rnr_force;
  logic [8:0]                    floor;
  logic [8:0]                    status_free;
  logic [6:0]                    status_ids_used;
  logic                          status_rnr;

  // read table
  logic [READS-1:0]              read_free;
  logic [READS-1:0]              read_live;
  logic [READS*QP_W-1:0]         read_qp;
  logic [READS*SLOT_W-1:0]       read_slot;
  logic [READS*PMTU_W-1:0]       read_pmtu;
  logic [READS*PKT_COUNT_W-1:0]  read_count;
  logic [READS*MAX_PKTS-1:0]     read_claimed;
  logic [READS*MAX_PKTS-1:0]     read_landed;
  logic                          grant_valid;
  logic [READ_ID_W-1:0]          grant_id;
  logic [QP_W-1:0]               grant_qp;
  logic [SLOT_W-1:0]             grant_slot;
  logic [PMTU_W-1:0]             grant_pmtu;
  logic [PKT_COUNT_W-1:0]        grant_count;
  logic                          pub_valid;
  logic [READ_ID_W-1:0]          pub_id;
  logic                          claim_set_valid;
  logic [READ_ID_W-1:0]          claim_set_id;
  logic [PKT_W-1:0]              claim_set_packet;
  logic                          claim_clear_valid;
  logic [READ_ID_W-1:0]          claim_clear_id;
  logic [PKT_W-1:0]              claim_clear_packet;
  logic                          land_valid;
  logic [READ_ID_W-1:0]          land_id;
  logic [PKT_W-1:0]              land_packet;

  // admission and match ports
  logic                          qp_busy;
  logic                          map_busy;
  logic [2:0]                    map_busy_ahead;
  logic                          rsp_hold;
  logic                          qp_access;
  logic                          qp_write;
  logic                          qp_half;
  logic [QP_W-1:0]               qp_addr;
  logic [63:0]                   qp_wdata;
  logic [63:0]                   qp_rdata_low;
  logic [63:0]                   qp_rdata_high;
  logic                          map_write;
  logic [READ_ID_W-1:0]          map_id;
  logic [CHAIN_W-1:0]            map_chain;
  logic [27:0]                   rctx_data;

  // match to placement
  logic [3:0]                    beat_valid;
  logic                          map_read;
  logic [READ_ID_W-1:0]          map_read_id;
  logic                          place_valid;
  logic                          place_first;
  logic [BEAT_INDEX_W-1:0]       place_beat;
  logic                          place_land;
  logic [READ_ID_W-1:0]          place_id;
  logic [PKT_W-1:0]              place_packet;
  logic [PKT_COUNT_W-1:0]        place_beats;

  // data buffer
  logic                          wr_next_valid;
  logic [BANK_W-1:0]             wr_next_bank;
  logic                          wr_valid;
  logic [BANK_W-1:0]             wr_bank;
  logic [ROW_W-1:0]              wr_row;
  logic [BEAT_W-1:0]             wr_data;
  logic                          rd_valid;
  logic [BANK_W-1:0]             rd_bank;
  logic [ROW_W-1:0]              rd_row;
  logic                          rd_data_valid;
  logic [BEAT_W-1:0]             rd_data;

  // egress
  logic                          dmap_wr_req;
  logic [READ_ID_W-1:0]          dmap_wr_id;
  logic [CHAIN_W-1:0]            dmap_wr_chain;
  logic                          dmap_wr_ack;
  logic                          dctx_wr_req;
  logic [READ_ID_W-1:0]          dctx_wr_id;
  logic [27:0]                   dctx_wr_data;
  logic                          dctx_wr_ack;
  logic                          free_read_req;
  logic [READ_ID_W-1:0]          free_read_id;
  logic                          free_read_ack;
  logic [CHAIN_W-1:0]            free_read_chain;
  logic [LEN_W-1:0]              free_read_length;
  logic                          retire_valid;
  logic [READ_ID_W-1:0]          retire_id;
  logic [BANKS-1:0]              seg_free_valid;
  logic [BANKS*SEG_INDEX_W-1:0]  seg_free_index;
  logic                          id_return_valid;
  logic [READ_ID_W-1:0]          id_return_id;

  // events
  logic [EVENTS-1:0]             admit_events;
  logic [EVENTS-1:0]             match_events;
  logic [EVENTS-1:0]             place_events;
  logic [EVENTS-1:0]             drain_events;
  logic [EVENTS-1:0]             free_events;

  rpb_reset u_reset (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .scan_mode     (scan_mode),
    .core_rst      (core_rst),
    .core_ports_en (core_ports_en),
    .fab_rst       (fab_rst),
    .fab_ports_en  (fab_ports_en),
    .core_rst_fab  (core_rst_fab)
  );

  rpb_admit u_admit (
    .clk             (clk_core),
    .rst             (core_rst),
    .ports_en        (core_ports_en),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .flow_credit     (flow_credit),
    .flow_rnr        (flow_rnr),
    .flow_pub_valid  (flow_pub_valid),
    .flow_pub_tag    (flow_pub_tag),
    .flow_slot_free  (flow_slot_free),
    .flow_slot_qp    (flow_slot_qp),
    .admit_enable    (admit_enable),
    .rnr_force       (rnr_force),
    .floor           (floor),
    .status_free     (status_free),
    .status_ids_used (status_ids_used),
    .status_rnr      (status_rnr),
    .read_free       (read_free),
    .read_qp         (read_qp),
    .read_slot       (read_slot),
    .grant_valid     (grant_valid),
    .grant_id        (grant_id),
    .grant_qp        (grant_qp),
    .grant_slot      (grant_slot),
    .grant_pmtu      (grant_pmtu),
    .grant_count     (grant_count),
    .publish_valid   (pub_valid),
    .publish_id      (pub_id),
    .retire_valid    (retire_valid),
    .retire_id       (retire_id),
    .seg_free_valid  (seg_free_valid),
    .seg_free_index  (seg_free_index),
    .id_return_valid (id_return_valid),
    .dmap_wr_req     (dmap_wr_req),
    .dmap_wr_id      (dmap_wr_id),
    .dmap_wr_chain   (dmap_wr_chain),
    .dmap_wr_ack     (dmap_wr_ack),
    .dctx_wr_req     (dctx_wr_req),
    .dctx_wr_id      (dctx_wr_id),
    .dctx_wr_data    (dctx_wr_data),
    .dctx_wr_ack     (dctx_wr_ack),
    .qp_busy         (qp_busy),
    .map_busy        (map_busy),
    .map_busy_ahead  (map_busy_ahead),
    .rsp_hold        (rsp_hold),
    .qp_access       (qp_access),
    .qp_write        (qp_write),
    .qp_half         (qp_half),
    .qp_addr         (qp_addr),
    .qp_wdata        (qp_wdata),
    .qp_rdata_low    (qp_rdata_low),
    .qp_rdata_high   (qp_rdata_high),
    .map_write       (map_write),
    .map_id          (map_id),
    .map_chain       (map_chain),
    .rctx_data       (rctx_data),
    .events          (admit_events)
  );

  rpb_reads u_reads (
    .clk                (clk_core),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .grant_valid        (grant_valid),
    .grant_id           (grant_id),
    .grant_qp           (grant_qp),
    .grant_slot         (grant_slot),
    .grant_pmtu         (grant_pmtu),
    .grant_count        (grant_count),
    .publish_valid      (pub_valid),
    .publish_id         (pub_id),
    .retire_valid       (retire_valid),
    .retire_id          (retire_id),
    .id_return_valid    (id_return_valid),
    .id_return_id       (id_return_id),
    .claim_set_valid    (claim_set_valid),
    .claim_set_id       (claim_set_id),
    .claim_set_packet   (claim_set_packet),
    .claim_clear_valid  (claim_clear_valid),
    .claim_clear_id     (claim_clear_id),
    .claim_clear_packet (claim_clear_packet),
    .land_valid         (land_valid),
    .land_id            (land_id),
    .land_packet        (land_packet),
    .read_free          (read_free),
    .read_live          (read_live),
    .read_qp            (read_qp),
    .read_slot          (read_slot),
    .read_pmtu          (read_pmtu),
    .read_count         (read_count),
    .read_claimed       (read_claimed),
    .read_landed        (read_landed)
  );

  rpb_match u_match (
    .clk                (clk_core),
    .rst                (core_rst),
    .ports_en           (core_ports_en),
    .rsp_tvalid         (rsp_tvalid),
    .rsp_tready         (rsp_tready),
    .rsp_tlast          (rsp_tlast),
    .rsp_tuser          (rsp_tuser),
    .rsp_hold           (rsp_hold),
    .beat_valid         (beat_valid),
    .read_live          (read_live),
    .read_qp            (read_qp),
    .read_slot          (read_slot),
    .read_count         (read_count),
    .read_claimed       (read_claimed),
    .claim_set_valid    (claim_set_valid),
    .claim_set_id       (claim_set_id),
    .claim_set_packet   (claim_set_packet),
    .claim_clear_valid  (claim_clear_valid),
    .claim_clear_id     (claim_clear_id),
    .claim_clear_packet (claim_clear_packet),
    .qp_busy            (qp_busy),
    .map_busy           (map_busy),
    .map_busy_ahead     (map_busy_ahead),
    .qp_access          (qp_access),
    .qp_write           (qp_write),
    .qp_half            (qp_half),
    .qp_addr            (qp_addr),
    .qp_wdata           (qp_wdata),
    .qp_rdata_low       (qp_rdata_low),
    .qp_rdata_high      (qp_rdata_high),
    .rctx_write         (map_write),
    .rctx_id            (map_id),
    .rctx_data          (rctx_data),
    .map_read           (map_read),
    .map_read_id        (map_read_id),
    .place_valid        (place_valid),
    .place_first        (place_first),
    .place_beat         (place_beat),
    .place_land         (place_land),
    .place_id           (place_id),
    .place_packet       (place_packet),
    .place_beats        (place_beats),
    .events             (match_events)
  );

  rpb_place u_place (
    .clk             (clk_core),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .rsp_tdata       (rsp_tdata),
    .beat_valid      (beat_valid),
    .map_read        (map_read),
    .map_read_id     (map_read_id),
    .map_write       (map_write),
    .map_write_id    (map_id),
    .map_write_chain (map_chain),
    .place_valid     (place_valid),
    .place_first     (place_first),
    .place_beat      (place_beat),
    .place_land      (place_land),
    .place_id        (place_id),
    .place_packet    (place_packet),
    .place_beats     (place_beats),
    .wr_next_valid   (wr_next_valid),
    .wr_next_bank    (wr_next_bank),
    .wr_valid        (wr_valid),
    .wr_bank         (wr_bank),
    .wr_row          (wr_row),
    .wr_data         (wr_data),
    .land_valid      (land_valid),
    .land_id         (land_id),
    .land_packet     (land_packet),
    .events          (place_events)
  );

  rpb_buffer u_buffer (
    .clk           (clk_core),
    .rst           (core_rst),
    .wr_valid      (wr_valid),
    .wr_bank       (wr_bank),
    .wr_row        (wr_row),
    .wr_data       (wr_data),
    .rd_valid      (rd_valid),
    .rd_bank       (rd_bank),
    .rd_row        (rd_row),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data)
  );

  rpb_drain u_drain (
    .clk              (clk_core),
    .rst              (core_rst),
    .ports_en         (core_ports_en),
    .scan_en          (scan_en),
    .pub_valid        (pub_valid),
    .pub_id           (pub_id),
    .read_landed      (read_landed),
    .read_pmtu        (read_pmtu),
    .wr_next_valid    (wr_next_valid),
    .wr_next_bank     (wr_next_bank),
    .dmap_wr_req      (dmap_wr_req),
    .dmap_wr_id       (dmap_wr_id),
    .dmap_wr_chain    (dmap_wr_chain),
    .dmap_wr_ack      (dmap_wr_ack),
    .dctx_wr_req      (dctx_wr_req),
    .dctx_wr_id       (dctx_wr_id),
    .dctx_wr_data     (dctx_wr_data),
    .dctx_wr_ack      (dctx_wr_ack),
    .free_read_req    (free_read_req),
    .free_read_id     (free_read_id),
    .free_read_ack    (free_read_ack),
    .free_read_chain  (free_read_chain),
    .free_read_length (free_read_length),
    .rd_valid         (rd_valid),
    .rd_bank          (rd_bank),
    .rd_row           (rd_row),
    .rd_data_valid    (rd_data_valid),
    .rd_data          (rd_data),
    .drn_tvalid       (drn_tvalid),
    .drn_tready       (drn_tready),
    .drn_tdata        (drn_tdata),
    .drn_tkeep        (drn_tkeep),
    .drn_tlast        (drn_tlast),
    .drn_tid          (drn_tid),
    .drn_tuser        (drn_tuser),
    .ack_valid        (ack_valid),
    .ack_handle       (ack_handle),
    .retire_valid     (retire_valid),
    .retire_id        (retire_id),
    .events           (drain_events)
  );

  rpb_free u_free (
    .clk              (clk_core),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .retire_valid     (retire_valid),
    .retire_id        (retire_id),
    .free_read_req    (free_read_req),
    .free_read_id     (free_read_id),
    .free_read_ack    (free_read_ack),
    .free_read_chain  (free_read_chain),
    .free_read_length (free_read_length),
    .seg_free_valid   (seg_free_valid),
    .seg_free_index   (seg_free_index),
    .id_return_valid  (id_return_valid),
    .id_return_id     (id_return_id),
    .events           (free_events)
  );

  rpb_regs u_regs (
    .clk_core        (clk_core),
    .core_rst        (core_rst),
    .clk_fab         (clk_fab),
    .fab_rst         (fab_rst),
    .fab_ports_en    (fab_ports_en),
    .core_rst_fab    (core_rst_fab),
    .scan_en         (scan_en),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hready      (ahb_hready),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_irq         (ahb_irq),
    .events          (admit_events | match_events | place_events | drain_events | free_events),
    .status_free     (status_free),
    .status_ids_used (status_ids_used),
    .status_rnr      (status_rnr),
    .admit_enable    (admit_enable),
    .rnr_force       (rnr_force),
    .floor           (floor)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
