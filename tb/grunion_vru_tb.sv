`timescale 1ns / 1ps

module grunion_vru_tb;

    logic          gclk;
    logic          hclk;
    logic          grst_n;
    logic          hrst_n;
    logic          test_mode;
    logic          scan_en;
    logic [15:0]   scan_in;
    logic [15:0]   scan_out;
    logic          m_axi_arvalid;
    logic          m_axi_arready;
    logic [3:0]    m_axi_arid;
    logic [39:0]   m_axi_araddr;
    logic [7:0]    m_axi_arlen;
    logic [2:0]    m_axi_arsize;
    logic [1:0]    m_axi_arburst;
    logic          m_axi_arlock;
    logic [3:0]    m_axi_arcache;
    logic [2:0]    m_axi_arprot;
    logic [3:0]    m_axi_arqos;
    logic          m_axi_rvalid;
    logic          m_axi_rready;
    logic [3:0]    m_axi_rid;
    logic [255:0]  m_axi_rdata;
    logic [1:0]    m_axi_rresp;
    logic          m_axi_rlast;
    logic          vd_valid;
    logic          vd_ready;
    logic [255:0]  vd_data;
    logic [3:0]    vd_count;
    logic [9:0]    vd_slot;
    logic          vd_last;
    logic          pa_valid;
    logic          pa_ready;
    logic [175:0]  pa_data;
    logic [4:0]    pa_count;
    logic          pa_last;
    logic          pa_release;
    logic          ahb_hsel;
    logic [11:0]   ahb_haddr;
    logic [1:0]    ahb_htrans;
    logic          ahb_hwrite;
    logic [2:0]    ahb_hsize;
    logic [2:0]    ahb_hburst;
    logic [3:0]    ahb_hprot;
    logic [31:0]   ahb_hwdata;
    logic          ahb_hready;
    logic          ahb_hreadyout;
    logic          ahb_hresp;
    logic [31:0]   ahb_hrdata;
    logic          irq;

    grunion_vru dut (
        .gclk          (gclk),
        .hclk          (hclk),
        .grst_n        (grst_n),
        .hrst_n        (hrst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .m_axi_arvalid (m_axi_arvalid),
        .m_axi_arready (m_axi_arready),
        .m_axi_arid    (m_axi_arid),
        .m_axi_araddr  (m_axi_araddr),
        .m_axi_arlen   (m_axi_arlen),
        .m_axi_arsize  (m_axi_arsize),
        .m_axi_arburst (m_axi_arburst),
        .m_axi_arlock  (m_axi_arlock),
        .m_axi_arcache (m_axi_arcache),
        .m_axi_arprot  (m_axi_arprot),
        .m_axi_arqos   (m_axi_arqos),
        .m_axi_rvalid  (m_axi_rvalid),
        .m_axi_rready  (m_axi_rready),
        .m_axi_rid     (m_axi_rid),
        .m_axi_rdata   (m_axi_rdata),
        .m_axi_rresp   (m_axi_rresp),
        .m_axi_rlast   (m_axi_rlast),
        .vd_valid      (vd_valid),
        .vd_ready      (vd_ready),
        .vd_data       (vd_data),
        .vd_count      (vd_count),
        .vd_slot       (vd_slot),
        .vd_last       (vd_last),
        .pa_valid      (pa_valid),
        .pa_ready      (pa_ready),
        .pa_data       (pa_data),
        .pa_count      (pa_count),
        .pa_last       (pa_last),
        .pa_release    (pa_release),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hburst    (ahb_hburst),
        .ahb_hprot     (ahb_hprot),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .irq           (irq)
    );

    vru_testbench bench (
        .gclk          (gclk),
        .hclk          (hclk),
        .grst_n        (grst_n),
        .hrst_n        (hrst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .m_axi_arvalid (m_axi_arvalid),
        .m_axi_arready (m_axi_arready),
        .m_axi_arid    (m_axi_arid),
        .m_axi_araddr  (m_axi_araddr),
        .m_axi_arlen   (m_axi_arlen),
        .m_axi_arsize  (m_axi_arsize),
        .m_axi_arburst (m_axi_arburst),
        .m_axi_arlock  (m_axi_arlock),
        .m_axi_arcache (m_axi_arcache),
        .m_axi_arprot  (m_axi_arprot),
        .m_axi_arqos   (m_axi_arqos),
        .m_axi_rvalid  (m_axi_rvalid),
        .m_axi_rready  (m_axi_rready),
        .m_axi_rid     (m_axi_rid),
        .m_axi_rdata   (m_axi_rdata),
        .m_axi_rresp   (m_axi_rresp),
        .m_axi_rlast   (m_axi_rlast),
        .vd_valid      (vd_valid),
        .vd_ready      (vd_ready),
        .vd_data       (vd_data),
        .vd_count      (vd_count),
        .vd_slot       (vd_slot),
        .vd_last       (vd_last),
        .pa_valid      (pa_valid),
        .pa_ready      (pa_ready),
        .pa_data       (pa_data),
        .pa_count      (pa_count),
        .pa_last       (pa_last),
        .pa_release    (pa_release),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hburst    (ahb_hburst),
        .ahb_hprot     (ahb_hprot),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .irq           (irq)
    );

endmodule
