// ============================================================================
// dpu.v
// Composition engine top level
// ============================================================================

module dpu #(
    parameter VTAPS = 3
) (
    input          pll_a,
    input          pll_b,
    input          fclk,
    input          pclk,
    input          scan_clk,
    input          pipe_rst_n,
    input          fclk_rst_n,
    input          pclk_rst_n,

    // AXI4 read master
    output [31:0]  axi_araddr,
    output [7:0]   axi_arlen,
    output [2:0]   axi_arsize,
    output [1:0]   axi_arburst,
    output [3:0]   axi_arid,
    output [3:0]   axi_arcache,
    output [2:0]   axi_arprot,
    output         axi_arvalid,
    input          axi_arready,
    input  [255:0] axi_rdata,
    input  [3:0]   axi_rid,
    input  [1:0]   axi_rresp,
    input          axi_rlast,
    input          axi_rvalid,
    output         axi_rready,

    // AXI4 write master
    output [31:0]  axi_awaddr,
    output [7:0]   axi_awlen,
    output [2:0]   axi_awsize,
    output [1:0]   axi_awburst,
    output [3:0]   axi_awid,
    output [3:0]   axi_awcache,
    output [2:0]   axi_awprot,
    output         axi_awvalid,
    input          axi_awready,
    output [255:0] axi_wdata,
    output [31:0]  axi_wstrb,
    output         axi_wlast,
    output         axi_wvalid,
    input          axi_wready,
    input  [1:0]   axi_bresp,
    input          axi_bvalid,
    output         axi_bready,

    // APB slave
    input          apb_psel,
    input          apb_penable,
    input          apb_pwrite,
    input  [15:0]  apb_paddr,
    input  [31:0]  apb_pwdata,
    output [31:0]  apb_prdata,
    output         apb_pready,
    output         apb_pslverr,
    output         irq,

    // DFT
    input          scan_en,
    input          scan_mode,
    input  [15:0]  scan_in,
    output [15:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Clock roots and resets
    // ------------------------------------------------------------------------

    wire pipe_clk;
    wire fclk_root;
    wire pclk_root;
    wire pipe_rst_n_s;
    wire fclk_rst_n_s;
    wire pclk_rst_n_s;
    wire pipe_rst_seen;
    wire sel_a;
    wire sel_b;
    wire clksel;
    wire pipe_hold;

    clock_pipe u_clk_pipe (
        .pll_a         (pll_a),
        .pll_b         (pll_b),
        .pclk          (pclk_root),
        .scan_clk      (scan_clk),
        .scan_mode     (scan_mode),
        .pipe_rst_n    (pipe_rst_n),
        .clksel        (clksel),
        .pipe_hold     (pipe_hold),
        .pipe_clk      (pipe_clk),
        .pipe_rst_n_s  (pipe_rst_n_s),
        .pipe_rst_seen (pipe_rst_seen),
        .sel_a         (sel_a),
        .sel_b         (sel_b)
    );

    clock_root u_clk_fabric (
        .clk       (fclk),
        .scan_clk  (scan_clk),
        .scan_mode (scan_mode),
        .rst_n     (fclk_rst_n),
        .clk_root  (fclk_root),
        .rst_n_s   (fclk_rst_n_s)
    );

    clock_root u_clk_apb (
        .clk       (pclk),
        .scan_clk  (scan_clk),
        .scan_mode (scan_mode),
        .rst_n     (pclk_rst_n),
        .clk_root  (pclk_root),
        .rst_n_s   (pclk_rst_n_s)
    );

    // ------------------------------------------------------------------------
    // Register file (pclk)
    // ------------------------------------------------------------------------

    wire         frame_req;
    wire         pipe_ack;
    wire         pipe_done;
    wire         fclk_ack;
    wire         fclk_done;
    wire         fclk_axi_err;
    wire         tbl_req;
    wire [2:0]   tbl_sel;
    wire [7:0]   tbl_addr;
    wire         tbl_write;
    wire [45:0]  tbl_wdata;
    wire         tbl_ack;
    wire         tbl_busy;
    wire [45:0]  tbl_rdata;

    wire [4:0]   cfg_ctrl;
    wire [7:0]   cfg_galpha;
    wire [31:0]  cfg_src_base;
    wire [15:0]  cfg_src_stride;
    wire [12:0]  cfg_src_width;
    wire [12:0]  cfg_src_height;
    wire [31:0]  cfg_dst_base;
    wire [15:0]  cfg_dst_stride;
    wire [31:0]  cfg_out_base;
    wire [23:0]  cfg_out_pitch;
    wire [12:0]  cfg_out_width;
    wire [12:0]  cfg_out_height;
    wire [17:0]  cfg_hstep;
    wire [17:0]  cfg_vstep;
    wire [9:0]   cfg_stripe_width;
    wire [125:0] cfg_csc1_m;
    wire [38:0]  cfg_csc1_off;
    wire [125:0] cfg_csc2_m;
    wire [38:0]  cfg_csc2_off;

    apb_regs u_regs (
        .clk              (pclk_root),
        .rst_n            (pclk_rst_n_s),
        .pipe_rst_n       (pipe_rst_n),
        .scan_mode        (scan_mode),
        .scan_en          (scan_en),
        .apb_psel         (apb_psel),
        .apb_penable      (apb_penable),
        .apb_pwrite       (apb_pwrite),
        .apb_paddr        (apb_paddr),
        .apb_pwdata       (apb_pwdata),
        .apb_prdata       (apb_prdata),
        .apb_pready       (apb_pready),
        .apb_pslverr      (apb_pslverr),
        .irq              (irq),
        .clksel           (clksel),
        .pipe_hold        (pipe_hold),
        .pipe_rst_seen    (pipe_rst_seen),
        .sel_a            (sel_a),
        .sel_b            (sel_b),
        .pipe_rst_n_s     (pipe_rst_n_s),
        .fclk_rst_n_s     (fclk_rst_n_s),
        .frame_req        (frame_req),
        .pipe_ack         (pipe_ack),
        .pipe_done        (pipe_done),
        .fclk_ack         (fclk_ack),
        .fclk_done        (fclk_done),
        .fclk_axi_err     (fclk_axi_err),
        .tbl_req          (tbl_req),
        .tbl_sel          (tbl_sel),
        .tbl_addr         (tbl_addr),
        .tbl_write        (tbl_write),
        .tbl_wdata        (tbl_wdata),
        .tbl_ack          (tbl_ack),
        .tbl_busy         (tbl_busy),
        .tbl_rdata        (tbl_rdata),
        .cfg_ctrl         (cfg_ctrl),
        .cfg_galpha       (cfg_galpha),
        .cfg_src_base     (cfg_src_base),
        .cfg_src_stride   (cfg_src_stride),
        .cfg_src_width    (cfg_src_width),
        .cfg_src_height   (cfg_src_height),
        .cfg_dst_base     (cfg_dst_base),
        .cfg_dst_stride   (cfg_dst_stride),
        .cfg_out_base     (cfg_out_base),
        .cfg_out_pitch    (cfg_out_pitch),
        .cfg_out_width    (cfg_out_width),
        .cfg_out_height   (cfg_out_height),
        .cfg_hstep        (cfg_hstep),
        .cfg_vstep        (cfg_vstep),
        .cfg_stripe_width (cfg_stripe_width),
        .cfg_csc1_m       (cfg_csc1_m),
        .cfg_csc1_off     (cfg_csc1_off),
        .cfg_csc2_m       (cfg_csc2_m),
        .cfg_csc2_off     (cfg_csc2_off)
    );

    // ------------------------------------------------------------------------
    // Frame and table control (pipe_clk, fclk)
    // ------------------------------------------------------------------------

    wire         pipe_frame_start;
    wire         pipe_frame_abort;
    wire         pipe_active;
    wire         pipe_fifo_flush;
    wire         tbl_stb;
    wire [2:0]   tbl_sel_p;
    wire [7:0]   tbl_addr_p;
    wire         tbl_write_p;
    wire [45:0]  tbl_wdata_p;
    wire         tbl_done_hs;
    wire [45:0]  tbl_rdata_hs;
    wire         tbl_done_cl;
    wire [45:0]  tbl_rdata_cl;
    wire         tbl_done_hi;
    wire [45:0]  tbl_rdata_hi;
    wire         pack_done;
    wire         hist_idle;

    pipe_control u_pipe_ctrl (
        .clk          (pipe_clk),
        .rst_n        (pipe_rst_n_s),
        .frame_req    (frame_req),
        .fclk_rst_n_s (fclk_rst_n_s),
        .pipe_ack     (pipe_ack),
        .pipe_done    (pipe_done),
        .frame_start  (pipe_frame_start),
        .frame_abort  (pipe_frame_abort),
        .pipe_active  (pipe_active),
        .fifo_flush   (pipe_fifo_flush),
        .pack_done    (pack_done),
        .hist_idle    (hist_idle),
        .tbl_req      (tbl_req),
        .tbl_sel      (tbl_sel),
        .tbl_addr     (tbl_addr),
        .tbl_write    (tbl_write),
        .tbl_wdata    (tbl_wdata),
        .tbl_ack      (tbl_ack),
        .tbl_busy     (tbl_busy),
        .tbl_rdata    (tbl_rdata),
        .tbl_stb      (tbl_stb),
        .tbl_sel_p    (tbl_sel_p),
        .tbl_addr_p   (tbl_addr_p),
        .tbl_write_p  (tbl_write_p),
        .tbl_wdata_p  (tbl_wdata_p),
        .tbl_done_hs  (tbl_done_hs),
        .tbl_rdata_hs (tbl_rdata_hs),
        .tbl_done_cl  (tbl_done_cl),
        .tbl_rdata_cl (tbl_rdata_cl),
        .tbl_done_hi  (tbl_done_hi),
        .tbl_rdata_hi (tbl_rdata_hi)
    );

    wire fclk_frame_start;
    wire fclk_frame_abort;
    wire fclk_active;
    wire fclk_fifo_flush;
    wire rd_idle;
    wire rd_err;
    wire wr_done;
    wire wr_idle;
    wire wr_err;

    fabric_control u_fab_ctrl (
        .clk          (fclk_root),
        .rst_n        (fclk_rst_n_s),
        .frame_req    (frame_req),
        .pipe_rst_n_s (pipe_rst_n_s),
        .fclk_ack     (fclk_ack),
        .fclk_done    (fclk_done),
        .fclk_axi_err (fclk_axi_err),
        .frame_start  (fclk_frame_start),
        .frame_abort  (fclk_frame_abort),
        .fclk_active  (fclk_active),
        .fifo_flush   (fclk_fifo_flush),
        .rd_idle      (rd_idle),
        .rd_err       (rd_err),
        .wr_done      (wr_done),
        .wr_idle      (wr_idle),
        .wr_err       (wr_err)
    );

    // ------------------------------------------------------------------------
    // Fetch (fclk) and input FIFOs
    // ------------------------------------------------------------------------

    // FIFO sides also reset during the flush that follows an abort
    wire fifo_fclk_rst_n = fclk_rst_n_s & ~fclk_fifo_flush;
    wire fifo_pipe_rst_n = pipe_rst_n_s & ~pipe_fifo_flush;

    wire         src_push;
    wire [255:0] src_wdata;
    wire [6:0]   src_wlevel;
    wire         src_pop;
    wire [255:0] src_rdata;
    wire [6:0]   src_rlevel;
    wire         dst_push;
    wire [127:0] dst_wdata;
    wire [6:0]   dst_wlevel;
    wire         dst_pop;
    wire [127:0] dst_rdata;
    wire [6:0]   dst_rlevel;

    axi_read #(
        .VTAPS (VTAPS)
    ) u_rd (
        .clk              (fclk_root),
        .rst_n            (fclk_rst_n_s),
        .active           (fclk_active),
        .scan_en          (scan_en),
        .frame_start      (fclk_frame_start),
        .frame_abort      (fclk_frame_abort),
        .cfg_ctrl         (cfg_ctrl),
        .cfg_src_base     (cfg_src_base),
        .cfg_src_stride   (cfg_src_stride),
        .cfg_src_width    (cfg_src_width),
        .cfg_src_height   (cfg_src_height),
        .cfg_dst_base     (cfg_dst_base),
        .cfg_dst_stride   (cfg_dst_stride),
        .cfg_out_width    (cfg_out_width),
        .cfg_out_height   (cfg_out_height),
        .cfg_hstep        (cfg_hstep),
        .cfg_vstep        (cfg_vstep),
        .cfg_stripe_width (cfg_stripe_width),
        .axi_araddr       (axi_araddr),
        .axi_arlen        (axi_arlen),
        .axi_arsize       (axi_arsize),
        .axi_arburst      (axi_arburst),
        .axi_arid         (axi_arid),
        .axi_arcache      (axi_arcache),
        .axi_arprot       (axi_arprot),
        .axi_arvalid      (axi_arvalid),
        .axi_arready      (axi_arready),
        .axi_rdata        (axi_rdata),
        .axi_rid          (axi_rid),
        .axi_rresp        (axi_rresp),
        .axi_rlast        (axi_rlast),
        .axi_rvalid       (axi_rvalid),
        .axi_rready       (axi_rready),
        .src_push         (src_push),
        .src_data         (src_wdata),
        .src_level        (src_wlevel),
        .dst_push         (dst_push),
        .dst_data         (dst_wdata),
        .dst_level        (dst_wlevel),
        .rd_idle          (rd_idle),
        .rd_err           (rd_err)
    );

    fifo_2clk #(
        .WIDTH (256)
    ) u_src_fifo (
        .wclk     (fclk_root),
        .wrst_n   (fifo_fclk_rst_n),
        .w_active (fclk_active),
        .w_push   (src_push),
        .w_data   (src_wdata),
        .w_level  (src_wlevel),
        .rclk     (pipe_clk),
        .rrst_n   (fifo_pipe_rst_n),
        .r_active (pipe_active),
        .r_pop    (src_pop),
        .r_data   (src_rdata),
        .r_level  (src_rlevel),
        .scan_en  (scan_en)
    );

    fifo_2clk #(
        .WIDTH (128)
    ) u_dst_fifo (
        .wclk     (fclk_root),
        .wrst_n   (fifo_fclk_rst_n),
        .w_active (fclk_active),
        .w_push   (dst_push),
        .w_data   (dst_wdata),
        .w_level  (dst_wlevel),
        .rclk     (pipe_clk),
        .rrst_n   (fifo_pipe_rst_n),
        .r_active (pipe_active),
        .r_pop    (dst_pop),
        .r_data   (dst_rdata),
        .r_level  (dst_rlevel),
        .scan_en  (scan_en)
    );

    // ------------------------------------------------------------------------
    // Scaler (pipe_clk)
    // ------------------------------------------------------------------------

    wire         lb_row_free;
    wire         lb_wr_en;
    wire         lb_wr_word;
    wire [7:0]   lb_wr_addr;
    wire [31:0]  lb_wr_data;
    wire [3:0]   lb_head_mask;
    wire [127:0] lb_head_data;
    wire         lb_wr_last;
    wire         lb_row_end;

    unpack #(
        .VTAPS (VTAPS)
    ) u_unpack (
        .clk              (pipe_clk),
        .rst_n            (pipe_rst_n_s),
        .active           (pipe_active),
        .scan_en          (scan_en),
        .frame_start      (pipe_frame_start),
        .frame_abort      (pipe_frame_abort),
        .cfg_src_width    (cfg_src_width),
        .cfg_src_height   (cfg_src_height),
        .cfg_out_width    (cfg_out_width),
        .cfg_out_height   (cfg_out_height),
        .cfg_hstep        (cfg_hstep),
        .cfg_vstep        (cfg_vstep),
        .cfg_stripe_width (cfg_stripe_width),
        .src_pop          (src_pop),
        .src_data         (src_rdata),
        .src_level        (src_rlevel),
        .lb_row_free      (lb_row_free),
        .lb_wr_en         (lb_wr_en),
        .lb_wr_word       (lb_wr_word),
        .lb_wr_addr       (lb_wr_addr),
        .lb_wr_data       (lb_wr_data),
        .lb_head_mask     (lb_head_mask),
        .lb_head_data     (lb_head_data),
        .lb_wr_last       (lb_wr_last),
        .lb_row_end       (lb_row_end)
    );

    wire         col_valid;
    wire [37:0]  col_data;
    wire         col_last;
    wire         col_credit;
    wire         head_valid;
    wire [37:0]  head_data;
    wire         head_taken;
    wire         vcoef_rd;
    wire [4:0]   vcoef_phase;
    wire [45:0]  vcoef_data;

    vscale #(
        .VTAPS (VTAPS)
    ) u_vscale (
        .clk              (pipe_clk),
        .rst_n            (pipe_rst_n_s),
        .active           (pipe_active),
        .scan_en          (scan_en),
        .frame_start      (pipe_frame_start),
        .frame_abort      (pipe_frame_abort),
        .cfg_src_width    (cfg_src_width),
        .cfg_src_height   (cfg_src_height),
        .cfg_out_width    (cfg_out_width),
        .cfg_out_height   (cfg_out_height),
        .cfg_hstep        (cfg_hstep),
        .cfg_vstep        (cfg_vstep),
        .cfg_stripe_width (cfg_stripe_width),
        .lb_row_free      (lb_row_free),
        .lb_wr_en         (lb_wr_en),
        .lb_wr_word       (lb_wr_word),
        .lb_wr_addr       (lb_wr_addr),
        .lb_wr_data       (lb_wr_data),
        .lb_head_mask     (lb_head_mask),
        .lb_head_data     (lb_head_data),
        .lb_wr_last       (lb_wr_last),
        .lb_row_end       (lb_row_end),
        .vcoef_rd         (vcoef_rd),
        .vcoef_phase      (vcoef_phase),
        .vcoef_data       (vcoef_data),
        .col_valid        (col_valid),
        .col_data         (col_data),
        .col_last         (col_last),
        .col_credit       (col_credit),
        .head_valid       (head_valid),
        .head_data        (head_data),
        .head_taken       (head_taken)
    );

    wire         out_room;
    wire         dst_room;
    wire         pix_issue;
    wire         pix_valid;
    wire [37:0]  pix_data;
    wire [1:0]   pix_x;
    wire [1:0]   pix_y;

    hscale u_hscale (
        .clk              (pipe_clk),
        .rst_n            (pipe_rst_n_s),
        .active           (pipe_active),
        .scan_en          (scan_en),
        .frame_start      (pipe_frame_start),
        .frame_abort      (pipe_frame_abort),
        .cfg_src_width    (cfg_src_width),
        .cfg_out_width    (cfg_out_width),
        .cfg_out_height   (cfg_out_height),
        .cfg_hstep        (cfg_hstep),
        .cfg_stripe_width (cfg_stripe_width),
        .col_valid        (col_valid),
        .col_data         (col_data),
        .col_last         (col_last),
        .col_credit       (col_credit),
        .head_valid       (head_valid),
        .head_data        (head_data),
        .head_taken       (head_taken),
        .vcoef_rd         (vcoef_rd),
        .vcoef_phase      (vcoef_phase),
        .vcoef_data       (vcoef_data),
        .tbl_stb          (tbl_stb),
        .tbl_sel          (tbl_sel_p),
        .tbl_addr         (tbl_addr_p),
        .tbl_write        (tbl_write_p),
        .tbl_wdata        (tbl_wdata_p),
        .tbl_done         (tbl_done_hs),
        .tbl_rdata        (tbl_rdata_hs),
        .out_room         (out_room),
        .dst_room         (dst_room),
        .pix_issue        (pix_issue),
        .pix_valid        (pix_valid),
        .pix_data         (pix_data),
        .pix_x            (pix_x),
        .pix_y            (pix_y)
    );

    // ------------------------------------------------------------------------
    // Color, blend, histogram and pack (pipe_clk)
    // ------------------------------------------------------------------------

    wire         cl_valid;
    wire [37:0]  cl_data;
    wire [1:0]   cl_x;
    wire [1:0]   cl_y;

    color u_color (
        .clk          (pipe_clk),
        .rst_n        (pipe_rst_n_s),
        .active       (pipe_active),
        .scan_en      (scan_en),
        .frame_start  (pipe_frame_start),
        .frame_abort  (pipe_frame_abort),
        .cfg_ctrl     (cfg_ctrl),
        .cfg_csc1_m   (cfg_csc1_m),
        .cfg_csc1_off (cfg_csc1_off),
        .cfg_csc2_m   (cfg_csc2_m),
        .cfg_csc2_off (cfg_csc2_off),
        .pix_valid    (pix_valid),
        .pix_data     (pix_data),
        .pix_x        (pix_x),
        .pix_y        (pix_y),
        .tbl_stb      (tbl_stb),
        .tbl_sel      (tbl_sel_p),
        .tbl_addr     (tbl_addr_p),
        .tbl_write    (tbl_write_p),
        .tbl_wdata    (tbl_wdata_p),
        .tbl_done     (tbl_done_cl),
        .tbl_rdata    (tbl_rdata_cl),
        .cl_valid     (cl_valid),
        .cl_data      (cl_data),
        .cl_x         (cl_x),
        .cl_y         (cl_y)
    );

    wire         bl_valid;
    wire [31:0]  bl_pixel;

    blend u_blend (
        .clk          (pipe_clk),
        .rst_n        (pipe_rst_n_s),
        .active       (pipe_active),
        .scan_en      (scan_en),
        .frame_start  (pipe_frame_start),
        .frame_abort  (pipe_frame_abort),
        .cfg_ctrl     (cfg_ctrl),
        .cfg_galpha   (cfg_galpha),
        .cl_valid     (cl_valid),
        .cl_data      (cl_data),
        .cl_x         (cl_x),
        .cl_y         (cl_y),
        .pix_issue    (pix_issue),
        .dst_room     (dst_room),
        .dst_pop      (dst_pop),
        .dst_data     (dst_rdata),
        .dst_level    (dst_rlevel),
        .bl_valid     (bl_valid),
        .bl_pixel     (bl_pixel)
    );

    histogram u_hist (
        .clk          (pipe_clk),
        .rst_n        (pipe_rst_n_s),
        .active       (pipe_active),
        .scan_en      (scan_en),
        .frame_start  (pipe_frame_start),
        .frame_abort  (pipe_frame_abort),
        .cfg_ctrl     (cfg_ctrl),
        .bl_valid     (bl_valid),
        .bl_pixel     (bl_pixel),
        .tbl_stb      (tbl_stb),
        .tbl_sel      (tbl_sel_p),
        .tbl_addr     (tbl_addr_p),
        .tbl_write    (tbl_write_p),
        .tbl_wdata    (tbl_wdata_p),
        .tbl_done     (tbl_done_hi),
        .tbl_rdata    (tbl_rdata_hi),
        .hist_idle    (hist_idle)
    );

    wire         out_push;
    wire [255:0] out_wdata;
    wire [6:0]   out_wlevel;
    wire         out_pop;
    wire [255:0] out_rdata;
    wire [6:0]   out_rlevel;

    pack u_pack (
        .clk            (pipe_clk),
        .rst_n          (pipe_rst_n_s),
        .active         (pipe_active),
        .scan_en        (scan_en),
        .frame_start    (pipe_frame_start),
        .frame_abort    (pipe_frame_abort),
        .cfg_out_width  (cfg_out_width),
        .cfg_out_height (cfg_out_height),
        .bl_valid       (bl_valid),
        .bl_pixel       (bl_pixel),
        .pix_issue      (pix_issue),
        .out_room       (out_room),
        .out_push       (out_push),
        .out_data       (out_wdata),
        .out_level      (out_wlevel),
        .pack_done      (pack_done)
    );

    fifo_2clk #(
        .WIDTH (256)
    ) u_out_fifo (
        .wclk     (pipe_clk),
        .wrst_n   (fifo_pipe_rst_n),
        .w_active (pipe_active),
        .w_push   (out_push),
        .w_data   (out_wdata),
        .w_level  (out_wlevel),
        .rclk     (fclk_root),
        .rrst_n   (fifo_fclk_rst_n),
        .r_active (fclk_active),
        .r_pop    (out_pop),
        .r_data   (out_rdata),
        .r_level  (out_rlevel),
        .scan_en  (scan_en)
    );

    // ------------------------------------------------------------------------
    // Store (fclk)
    // ------------------------------------------------------------------------

    axi_write u_wr (
        .clk              (fclk_root),
        .rst_n            (fclk_rst_n_s),
        .active           (fclk_active),
        .scan_en          (scan_en),
        .frame_start      (fclk_frame_start),
        .frame_abort      (fclk_frame_abort),
        .cfg_out_base     (cfg_out_base),
        .cfg_out_pitch    (cfg_out_pitch),
        .cfg_out_width    (cfg_out_width),
        .cfg_out_height   (cfg_out_height),
        .cfg_stripe_width (cfg_stripe_width),
        .axi_awaddr       (axi_awaddr),
        .axi_awlen        (axi_awlen),
        .axi_awsize       (axi_awsize),
        .axi_awburst      (axi_awburst),
        .axi_awid         (axi_awid),
        .axi_awcache      (axi_awcache),
        .axi_awprot       (axi_awprot),
        .axi_awvalid      (axi_awvalid),
        .axi_awready      (axi_awready),
        .axi_wdata        (axi_wdata),
        .axi_wstrb        (axi_wstrb),
        .axi_wlast        (axi_wlast),
        .axi_wvalid       (axi_wvalid),
        .axi_wready       (axi_wready),
        .axi_bresp        (axi_bresp),
        .axi_bvalid       (axi_bvalid),
        .axi_bready       (axi_bready),
        .out_pop          (out_pop),
        .out_data         (out_rdata),
        .out_level        (out_rlevel),
        .wr_done          (wr_done),
        .wr_idle          (wr_idle),
        .wr_err           (wr_err)
    );

    // Chains are stitched in layout; the ports stand here so the views agree
    assign scan_out = 16'b0;

endmodule
