// AHB-Lite slave on hclk. An accepted word transfer is held in registers and
// passed to the register file on the dsp clock by a four-phase request and
// acknowledge, and the data phase waits until the acknowledge comes back.
// Transfers that are not aligned words, and every transfer while the dsp
// domain is in reset, end with the two-cycle ERROR response.
module ahb_slave (
  input  logic        hclk,
  input  logic        rst_n,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  // NONSEQ and SEQ are served alike, and no register holds bits 31:28
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // Handshake to the dsp domain
  output logic        req,
  output logic [9:0]  req_addr,
  output logic        req_write,
  output logic [27:0] req_wdata,
  output logic        slave_ready,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        dsp_ready
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    WAIT,
    ERROR1,
    ERROR2
  } state_t;

  state_t state;
  logic [2:0] settle;
  logic ack_sync;
  logic dsp_ok;
  logic open;
  logic accept;
  logic bad;

  // Synchronizers
  sync_cell u_ack_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  sync_cell u_dsp_ready_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (dsp_ready),
    .q     (dsp_ok)
  );

  // No request may rise until both synchronizers hold samples taken after
  // our own reset, since an acknowledge of a request cut off by that reset
  // can still be on its way back.
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[1:0], 1'b1};
    end
  end

  // The ready flag also falls while the dsp domain is seen in reset. The
  // register file waits for that fall after its own reset, so it never
  // serves a request raised before we knew of the reset.
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      slave_ready <= 1'b0;
    end else begin
      slave_ready <= settle[2] && dsp_ok;
    end
  end

  // Address phase
  assign open = (state == IDLE) || (state == ERROR2);
  assign accept = open && ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign bad = (ahb_hsize != 3'b010) || (ahb_haddr[1:0] != 2'b00);

  // Transfer state
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      state <= IDLE;
      req <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      case (state)
        IDLE, ERROR2: begin
          if (accept && bad) begin
            state <= ERROR1;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (accept) begin
            state <= DATA;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b0;
          end else begin
            state <= IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
          end
        end

        DATA: begin
          if (!settle[2]) begin
            state <= DATA;
          end else if (!dsp_ok) begin
            state <= ERROR1;
            ahb_hresp <= 1'b1;
          end else if (!ack_sync) begin
            state <= WAIT;
            req <= 1'b1;
          end
        end

        WAIT: begin
          if (!dsp_ok) begin
            state <= ERROR1;
            req <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (ack_sync) begin
            state <= IDLE;
            req <= 1'b0;
            ahb_hreadyout <= 1'b1;
          end
        end

        ERROR1: begin
          state <= ERROR2;
          ahb_hreadyout <= 1'b1;
        end

        default: begin
          state <= IDLE;
          req <= 1'b0;
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
        end
      endcase
    end
  end

  // Held request. These words have no reset, because the dsp side can still
  // copy them for a few dsp cycles after an hclk reset has dropped the request.
  always_ff @(posedge hclk) begin
    if (accept && !bad) begin
      req_addr <= ahb_haddr[11:2];
      req_write <= ahb_hwrite;
    end
  end

  // Write data arrives in the data phase and is held steady by the master
  // until the transfer ends.
  always_ff @(posedge hclk) begin
    if ((state == DATA) && req_write) begin
      req_wdata <= ahb_hwdata[27:0];
    end
  end

  // Read data, captured when the acknowledge is seen
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      ahb_hrdata <= '0;
    end else if ((state == WAIT) && dsp_ok && ack_sync && !req_write) begin
      ahb_hrdata <= ack_rdata;
    end
  end

endmodule
