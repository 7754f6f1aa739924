module lcp #(
  parameter int CORRECTION_UNITS = 2
) (
  input  logic         clk_a,
  input  logic         clk_b,
  input  logic         scan_clk,
  input  logic         clk_rst_n,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic [319:0] dfi0_rddata,
  input  logic         dfi0_rddata_valid,
  output logic [319:0] dfi0_wrdata,
  output logic         dfi0_wrdata_en,
  input  logic [319:0] dfi1_rddata,
  input  logic         dfi1_rddata_valid,
  output logic [319:0] dfi1_wrdata,
  output logic         dfi1_wrdata_en,

  input  logic         sch_req_valid,
  output logic         sch_req_ready,
  input  logic         sch_req_write,
  input  logic         sch_req_mirror,
  input  logic         sch_req_chan,
  input  logic [6:0]   sch_req_tag,
  input  logic [7:0]   sch_req_region,
  input  logic         sch_rate_sel,
  output logic         sch_rate_ack,

  output logic         host_rd_valid,
  input  logic         host_rd_ready,
  output logic [511:0] host_rd_data,
  output logic [6:0]   host_rd_tag,
  output logic [1:0]   host_rd_status,
  input  logic         host_wr_valid,
  output logic         host_wr_ready,
  input  logic [511:0] host_wr_data,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_phase
);

  logic         core_clk;
  logic         cfg_clk;
  logic         core_rst;
  logic         cfg_rst;
  logic         power_on_rst;
  logic         core_live;
  logic         cfg_live;

  logic         request_ready;
  logic         port_enable;
  logic         walk_running;
  logic         lookup_valid;
  logic [7:0]   lookup_region;
  logic [31:0]  lookup_entry;
  logic         mismatch_event;
  logic         write_accept;
  logic         write_mirror;
  logic [2:0]   lines_queued;
  logic         write_ready;
  logic         wrdata_en;
  logic         read_reserve0;
  logic         read_reserve1;
  logic         line_release;

  logic         head_valid0;
  logic         head_mirror0;
  logic [6:0]   head_tag0;
  logic [7:0]   head_region0;
  logic         head_erasure0;
  logic [4:0]   head_failed0;
  logic         head_mismatch0;
  logic         head_valid1;
  logic         head_mirror1;
  logic [6:0]   head_tag1;
  logic [7:0]   head_region1;
  logic         head_erasure1;
  logic [4:0]   head_failed1;
  logic         head_mismatch1;
  logic         queue_pop0;
  logic         queue_pop1;

  logic         buffered0;
  logic         buffered1;
  logic         read_enable0;
  logic         read_enable1;
  logic [319:0] slot_data0;
  logic [319:0] slot_data1;

  logic         slot_valid;
  logic         slot_mirror;
  logic         slot_channel;
  logic         slot_half;
  logic [6:0]   slot_tag;
  logic [7:0]   slot_region;
  logic         slot_erasure;
  logic [4:0]   slot_failed;
  logic         slot_mismatch;
  logic         hold;

  logic         line_valid;
  logic         line_mirror;
  logic         line_half;
  logic [6:0]   line_tag;
  logic [7:0]   line_region;
  logic [511:0] line_data;
  logic [1:0]   line_status;
  logic [3:0]   event_corrected;
  logic [3:0]   event_uncorrectable;
  logic [19:0]  event_position;

  logic         read_valid;

  logic         awready;
  logic         wready;
  logic         bvalid;
  logic         arready;
  logic         rvalid;
  logic         table_request;
  logic         table_write;
  logic [7:0]   table_index;
  logic [31:0]  table_write_data;
  logic         table_done;
  logic [31:0]  table_read_data;
  logic         clear_corrected;
  logic         clear_uncorrectable;
  logic         clear_mismatch;
  logic         clear_first_error;
  logic [31:0]  corrected_count;
  logic [31:0]  uncorrectable_count;
  logic [31:0]  mismatch_count;
  logic [31:0]  first_error;
  logic         rate_ack;

  // chains are stitched after placement
  assign scan_out = 16'd0;

  lcp_clocks u_clocks (
    .clk_a        (clk_a),
    .clk_b        (clk_b),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .clk_rst_n    (clk_rst_n),
    .core_rst_n   (core_rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .rate_sel     (sch_rate_sel),
    .core_clk     (core_clk),
    .cfg_clk      (cfg_clk),
    .core_rst     (core_rst),
    .cfg_rst      (cfg_rst),
    .power_on_rst (power_on_rst),
    .core_live    (core_live),
    .cfg_live     (cfg_live),
    .rate_ack     (rate_ack),
    .axi_phase    (axi_phase)
  );

  assign sch_rate_ack = rate_ack;

  // no port offers or takes a transfer while its reset pins are low; the raw
  // pins stop at the ports, so only synchronized resets reach registers
  assign sch_req_ready = core_live && request_ready;
  assign host_wr_ready = core_live && write_ready;
  assign host_rd_valid = core_live && read_valid;
  assign dfi0_wrdata_en = core_live && wrdata_en;
  assign dfi1_wrdata_en = core_live && wrdata_en;
  assign axi_awready = cfg_live && awready;
  assign axi_wready = cfg_live && wready;
  assign axi_arready = cfg_live && arready;
  assign axi_bvalid = cfg_live && bvalid;
  assign axi_rvalid = cfg_live && rvalid;

  lcp_request u_request (
    .clk            (core_clk),
    .rst            (core_rst),
    .test_enable    (scan_en),
    .sch_req_valid  (sch_req_valid),
    .sch_req_write  (sch_req_write),
    .sch_req_mirror (sch_req_mirror),
    .sch_req_chan   (sch_req_chan),
    .sch_req_tag    (sch_req_tag),
    .sch_req_region (sch_req_region),
    .sch_req_ready  (request_ready),
    .port_enable    (port_enable),
    .lines_queued   (lines_queued),
    .write_accept   (write_accept),
    .write_mirror   (write_mirror),
    .read_reserve0  (read_reserve0),
    .read_reserve1  (read_reserve1),
    .credit_return0 (read_enable0),
    .credit_return1 (read_enable1),
    .line_release   (line_release),
    .lookup_valid   (lookup_valid),
    .lookup_region  (lookup_region),
    .lookup_entry   (lookup_entry),
    .mismatch_event (mismatch_event),
    .head_valid0    (head_valid0),
    .head_mirror0   (head_mirror0),
    .head_tag0      (head_tag0),
    .head_region0   (head_region0),
    .head_erasure0  (head_erasure0),
    .head_failed0   (head_failed0),
    .head_mismatch0 (head_mismatch0),
    .head_valid1    (head_valid1),
    .head_mirror1   (head_mirror1),
    .head_tag1      (head_tag1),
    .head_region1   (head_region1),
    .head_erasure1  (head_erasure1),
    .head_failed1   (head_failed1),
    .head_mismatch1 (head_mismatch1),
    .queue_pop0     (queue_pop0),
    .queue_pop1     (queue_pop1)
  );

  lcp_return_buffer u_return_buffer0 (
    .clk              (core_clk),
    .rst              (core_rst),
    .dfi_rddata       (dfi0_rddata),
    .dfi_rddata_valid (dfi0_rddata_valid),
    .read_reserve     (read_reserve0),
    .read_enable      (read_enable0),
    .buffered         (buffered0),
    .read_data        (slot_data0)
  );

  lcp_return_buffer u_return_buffer1 (
    .clk              (core_clk),
    .rst              (core_rst),
    .dfi_rddata       (dfi1_rddata),
    .dfi_rddata_valid (dfi1_rddata_valid),
    .read_reserve     (read_reserve1),
    .read_enable      (read_enable1),
    .buffered         (buffered1),
    .read_data        (slot_data1)
  );

  lcp_aligner u_aligner (
    .clk            (core_clk),
    .rst            (core_rst),
    .buffered0      (buffered0),
    .buffered1      (buffered1),
    .read_enable0   (read_enable0),
    .read_enable1   (read_enable1),
    .head_valid0    (head_valid0),
    .head_mirror0   (head_mirror0),
    .head_tag0      (head_tag0),
    .head_region0   (head_region0),
    .head_erasure0  (head_erasure0),
    .head_failed0   (head_failed0),
    .head_mismatch0 (head_mismatch0),
    .head_valid1    (head_valid1),
    .head_mirror1   (head_mirror1),
    .head_tag1      (head_tag1),
    .head_region1   (head_region1),
    .head_erasure1  (head_erasure1),
    .head_failed1   (head_failed1),
    .head_mismatch1 (head_mismatch1),
    .queue_pop0     (queue_pop0),
    .queue_pop1     (queue_pop1),
    .hold           (hold),
    .slot_valid     (slot_valid),
    .slot_mirror    (slot_mirror),
    .slot_channel   (slot_channel),
    .slot_half      (slot_half),
    .slot_tag       (slot_tag),
    .slot_region    (slot_region),
    .slot_erasure   (slot_erasure),
    .slot_failed    (slot_failed),
    .slot_mismatch  (slot_mismatch)
  );

  lcp_decode #(
    .CORRECTION_UNITS (CORRECTION_UNITS)
  ) u_decode (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .test_enable         (scan_en),
    .slot_valid          (slot_valid),
    .slot_mirror         (slot_mirror),
    .slot_channel        (slot_channel),
    .slot_half           (slot_half),
    .slot_tag            (slot_tag),
    .slot_region         (slot_region),
    .slot_erasure        (slot_erasure),
    .slot_failed         (slot_failed),
    .slot_mismatch       (slot_mismatch),
    .slot_data0          (slot_data0),
    .slot_data1          (slot_data1),
    .hold                (hold),
    .line_valid          (line_valid),
    .line_mirror         (line_mirror),
    .line_half           (line_half),
    .line_tag            (line_tag),
    .line_region         (line_region),
    .line_data           (line_data),
    .line_status         (line_status),
    .event_corrected     (event_corrected),
    .event_uncorrectable (event_uncorrectable),
    .event_position      (event_position)
  );

  lcp_write_path u_write_path (
    .clk           (core_clk),
    .rst           (core_rst),
    .test_enable   (scan_en),
    .host_wr_valid (host_wr_valid),
    .host_wr_ready (write_ready),
    .host_wr_data  (host_wr_data),
    .lines_queued  (lines_queued),
    .write_accept  (write_accept),
    .write_mirror  (write_mirror),
    .dfi0_wrdata   (dfi0_wrdata),
    .dfi1_wrdata   (dfi1_wrdata),
    .wrdata_en     (wrdata_en)
  );

  lcp_reorder u_reorder (
    .clk            (core_clk),
    .rst            (core_rst),
    .test_enable    (scan_en),
    .line_valid     (line_valid),
    .line_mirror    (line_mirror),
    .line_half      (line_half),
    .line_tag       (line_tag),
    .line_data      (line_data),
    .line_status    (line_status),
    .line_release   (line_release),
    .host_rd_valid  (read_valid),
    .host_rd_ready  (host_rd_ready),
    .host_rd_data   (host_rd_data),
    .host_rd_tag    (host_rd_tag),
    .host_rd_status (host_rd_status)
  );

  lcp_region_table u_region_table (
    .clk              (core_clk),
    .rst              (power_on_rst),
    .lookup_valid     (lookup_valid),
    .lookup_region    (lookup_region),
    .lookup_entry     (lookup_entry),
    .port_enable      (port_enable),
    .walk_running     (walk_running),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_index      (table_index),
    .table_write_data (table_write_data),
    .table_done       (table_done),
    .table_read_data  (table_read_data)
  );

  lcp_error_log u_error_log (
    .clk                 (core_clk),
    .rst                 (power_on_rst),
    .axi_phase           (axi_phase),
    .line_valid          (line_valid),
    .line_mirror         (line_mirror),
    .line_half           (line_half),
    .line_tag            (line_tag),
    .line_region         (line_region),
    .event_corrected     (event_corrected),
    .event_uncorrectable (event_uncorrectable),
    .event_position      (event_position),
    .mismatch_event      (mismatch_event),
    .clear_corrected     (clear_corrected),
    .clear_uncorrectable (clear_uncorrectable),
    .clear_mismatch      (clear_mismatch),
    .clear_first_error   (clear_first_error),
    .corrected_count     (corrected_count),
    .uncorrectable_count (uncorrectable_count),
    .mismatch_count      (mismatch_count),
    .first_error         (first_error)
  );

  lcp_axi u_axi (
    .clk                 (cfg_clk),
    .rst                 (cfg_rst),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (awready),
    .axi_awaddr          (axi_awaddr),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (wready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_bvalid          (bvalid),
    .axi_bready          (axi_bready),
    .axi_bresp           (axi_bresp),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (arready),
    .axi_araddr          (axi_araddr),
    .axi_rvalid          (rvalid),
    .axi_rready          (axi_rready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .table_request       (table_request),
    .table_write         (table_write),
    .table_index         (table_index),
    .table_write_data    (table_write_data),
    .table_done          (table_done),
    .table_read_data     (table_read_data),
    .clear_corrected     (clear_corrected),
    .clear_uncorrectable (clear_uncorrectable),
    .clear_mismatch      (clear_mismatch),
    .clear_first_error   (clear_first_error),
    .corrected_count     (corrected_count),
    .uncorrectable_count (uncorrectable_count),
    .mismatch_count      (mismatch_count),
    .first_error         (first_error),
    .walk_running        (walk_running),
    .rate_ack            (rate_ack)
  );

endmodule
