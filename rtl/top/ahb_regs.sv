// AHB-Lite slave on hclk and the register file on the dsp clock
module ahb_regs (
  input  logic         hclk,
  input  logic         hclk_rst_n,
  input  logic         clk,
  input  logic         rst_n,

  // AHB-Lite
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

  // Configuration
  output logic [7:0]   sc_enable,
  output logic [4:0]   cfg_mst_kp,
  output logic [4:0]   cfg_mst_ki,
  output logic [4:0]   cfg_mst_ratio,
  output logic [3:0]   cfg_mst_gear_max,
  output logic [11:0]  cfg_mst_gear_len,
  output logic [3:0]   cfg_dif_kp,
  output logic [3:0]   cfg_dif_kt,
  output logic [3:0]   cfg_dif_kf,
  output logic [3:0]   cfg_skew_shift,
  output logic [11:0]  cfg_lock_thresh,
  output logic [7:0]   cfg_lock_count,

  // Status
  input  logic [7:0]   gate_enable,
  input  logic [7:0]   sc_on,
  input  logic [7:0]   sc_live,

  // Status rows
  output logic         status_snap,
  output logic         status_select_valid,
  output logic         status_select_status,
  output logic [2:0]   status_select_subcarrier,
  input  logic [31:0]  status_word
);

  logic req;
  logic [9:0] req_addr;
  logic req_write;
  logic [27:0] req_wdata;
  logic slave_ready;
  logic ack;
  logic [31:0] ack_rdata;
  logic dsp_ready;

  ahb_slave u_slave (
    .hclk          (hclk),
    .rst_n         (hclk_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .req           (req),
    .req_addr      (req_addr),
    .req_write     (req_write),
    .req_wdata     (req_wdata),
    .slave_ready   (slave_ready),
    .ack           (ack),
    .ack_rdata     (ack_rdata),
    .dsp_ready     (dsp_ready)
  );

  reg_file u_reg_file (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .req                      (req),
    .req_addr                 (req_addr),
    .req_write                (req_write),
    .req_wdata                (req_wdata),
    .slave_ready              (slave_ready),
    .ack                      (ack),
    .ack_rdata                (ack_rdata),
    .dsp_ready                (dsp_ready),
    .sc_enable                (sc_enable),
    .cfg_mst_kp               (cfg_mst_kp),
    .cfg_mst_ki               (cfg_mst_ki),
    .cfg_mst_ratio            (cfg_mst_ratio),
    .cfg_mst_gear_max         (cfg_mst_gear_max),
    .cfg_mst_gear_len         (cfg_mst_gear_len),
    .cfg_dif_kp               (cfg_dif_kp),
    .cfg_dif_kt               (cfg_dif_kt),
    .cfg_dif_kf               (cfg_dif_kf),
    .cfg_skew_shift           (cfg_skew_shift),
    .cfg_lock_thresh          (cfg_lock_thresh),
    .cfg_lock_count           (cfg_lock_count),
    .gate_enable              (gate_enable),
    .sc_on                    (sc_on),
    .sc_live                  (sc_live),
    .status_snap              (status_snap),
    .status_select_valid      (status_select_valid),
    .status_select_status     (status_select_status),
    .status_select_subcarrier (status_select_subcarrier),
    .status_word              (status_word)
  );

endmodule
