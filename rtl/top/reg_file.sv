// Register file on the dsp clock, at the far end of the AHB handshake. We take
// the held request through a synchronizer, copy its fields into dsp registers,
// perform it in the next cycle (a write, or a read into the read data
// register) and raise the acknowledge, which falls again once the request is
// seen low. No request is served while the AHB side
// is in reset or catching up after a reset of either domain.
module reg_file (
  input  logic         clk,
  input  logic         rst_n,

  // Handshake from the AHB slave
  input  logic         req,
  input  logic [9:0]   req_addr,
  input  logic         req_write,
  input  logic [27:0]  req_wdata,
  input  logic         slave_ready,
  output logic         ack,
  output logic [31:0]  ack_rdata,
  output logic         dsp_ready,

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
  input  logic [255:0] sts_symbols,
  input  logic [127:0] sts_skew,
  input  logic [55:0]  dif_leaf,
  input  logic [7:0]   dif_valid,
  input  logic [7:0]   sts_lock
);

  localparam logic [31:0] ID_VALUE = 32'h5954_5201;

  // Word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_SC_ENABLE = 10'h002;
  localparam logic [9:0] ADDR_SC_STATE = 10'h003;
  localparam logic [9:0] ADDR_MST_LOOP = 10'h004;
  localparam logic [9:0] ADDR_MST_GEAR = 10'h005;
  localparam logic [9:0] ADDR_DIF_LOOP = 10'h006;
  localparam logic [9:0] ADDR_LOCK = 10'h007;
  localparam logic [9:0] ADDR_CYCLE_SNAP = 10'h008;
  localparam logic [6:0] PAGE_SYM_SNAP = 7'h02;
  localparam logic [6:0] PAGE_SC_STATUS = 7'h03;

  logic req_sync;
  logic peer_ok;
  logic [7:0] ready_delay;
  logic armed;
  logic access;
  logic pending;
  logic [9:0] addr_held;
  logic write_held;
  logic [27:0] wdata_held;
  logic write_enable;
  logic read_enable;
  logic snap;
  logic snap_delayed;
  logic [31:0] cycle_count;
  logic [31:0] cycle_snap;
  logic [255:0] sym_snap;
  logic [31:0] read_word;

  // Synchronizers
  sync_cell u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  sync_cell u_slave_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (slave_ready),
    .q     (peer_ok)
  );

  // The ready flag stays low eight cycles past the reset, so that even the
  // shortest dsp reset (two cycles here) lasts more than three hclk periods
  // at 400 MHz, and the slave is sure to see it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_delay <= '0;
    end else begin
      ready_delay <= {ready_delay[6:0], 1'b1};
    end
  end

  assign dsp_ready = ready_delay[7];

  // After our reset, requests wait until the slave has been seen not ready
  // with its request low. It shows that once it has noticed the reset and
  // dropped any transfer raised before it knew, so nothing is replayed. The
  // slave stays not ready for several hclk cycles, so this is always seen.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (dsp_ready && !peer_ok && !req_sync) begin
      armed <= 1'b1;
    end
  end

  // Handshake
  // The request fields are copied once, when the synchronized request is
  // first seen, so that no path from the AHB registers reaches past this copy.
  assign access = armed && peer_ok && req_sync && !ack && !pending;
  assign write_enable = pending && write_held;
  assign read_enable = pending && !write_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (!peer_ok) begin
      pending <= 1'b0;
    end else begin
      pending <= access;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      addr_held <= req_addr;
      write_held <= req_write;
      wdata_held <= req_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (!peer_ok) begin
      ack <= 1'b0;
    end else if (pending) begin
      ack <= 1'b1;
    end else if (!req_sync) begin
      ack <= 1'b0;
    end
  end

  // Configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sc_enable <= 8'hFF;
      cfg_mst_kp <= 5'd4;
      cfg_mst_ki <= 5'd8;
      cfg_mst_ratio <= 5'd6;
      cfg_mst_gear_max <= 4'd4;
      cfg_mst_gear_len <= 12'h040;
      cfg_dif_kp <= 4'd6;
      cfg_dif_kt <= 4'd8;
      cfg_dif_kf <= 4'd8;
      cfg_skew_shift <= 4'd4;
      cfg_lock_thresh <= 12'h100;
      cfg_lock_count <= 8'h20;
    end else if (write_enable) begin
      case (addr_held)
        ADDR_SC_ENABLE: begin
          sc_enable <= wdata_held[7:0];
        end
        ADDR_MST_LOOP: begin
          cfg_mst_kp <= wdata_held[4:0];
          cfg_mst_ki <= wdata_held[12:8];
          cfg_mst_ratio <= wdata_held[20:16];
          cfg_mst_gear_max <= wdata_held[27:24];
        end
        ADDR_MST_GEAR: begin
          cfg_mst_gear_len <= wdata_held[11:0];
        end
        ADDR_DIF_LOOP: begin
          cfg_dif_kp <= wdata_held[3:0];
          cfg_dif_kt <= wdata_held[7:4];
          cfg_dif_kf <= wdata_held[11:8];
          cfg_skew_shift <= wdata_held[15:12];
        end
        ADDR_LOCK: begin
          cfg_lock_thresh <= wdata_held[11:0];
          cfg_lock_count <= wdata_held[23:16];
        end
        default: begin
        end
      endcase
    end
  end

  // Cycle counter and snapshots
  assign snap = write_enable && (addr_held == ADDR_CTRL) && wdata_held[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 32'd1;
    end
  end

  // The snapshot strobe is registered once more because it loads 288 flops
  // spread along the partitions. The cycle count is taken in the same cycle
  // as the symbol counters, so the two stay consistent.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_delayed <= 1'b0;
    end else begin
      snap_delayed <= snap;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_snap <= '0;
      sym_snap <= '0;
    end else if (snap_delayed) begin
      cycle_snap <= cycle_count;
      sym_snap <= sts_symbols;
    end
  end

  // Read multiplexer
  always_comb begin
    read_word = '0;
    if (addr_held[9:3] == PAGE_SYM_SNAP) begin
      read_word = sym_snap[32 * addr_held[2:0] +: 32];
    end else if (addr_held[9:3] == PAGE_SC_STATUS) begin
      read_word[15:0] = sts_skew[16 * addr_held[2:0] +: 16];
      read_word[22:16] = dif_leaf[7 * addr_held[2:0] +: 7];
      read_word[23] = dif_valid[addr_held[2:0]];
      read_word[24] = sts_lock[addr_held[2:0]];
    end else begin
      case (addr_held)
        ADDR_ID: begin
          read_word = ID_VALUE;
        end
        ADDR_SC_ENABLE: begin
          read_word[7:0] = sc_enable;
        end
        ADDR_SC_STATE: begin
          read_word[7:0] = gate_enable;
          read_word[15:8] = sc_on;
          read_word[23:16] = sc_live;
        end
        ADDR_MST_LOOP: begin
          read_word[4:0] = cfg_mst_kp;
          read_word[12:8] = cfg_mst_ki;
          read_word[20:16] = cfg_mst_ratio;
          read_word[27:24] = cfg_mst_gear_max;
        end
        ADDR_MST_GEAR: begin
          read_word[11:0] = cfg_mst_gear_len;
        end
        ADDR_DIF_LOOP: begin
          read_word[3:0] = cfg_dif_kp;
          read_word[7:4] = cfg_dif_kt;
          read_word[11:8] = cfg_dif_kf;
          read_word[15:12] = cfg_skew_shift;
        end
        ADDR_LOCK: begin
          read_word[11:0] = cfg_lock_thresh;
          read_word[23:16] = cfg_lock_count;
        end
        ADDR_CYCLE_SNAP: begin
          read_word = cycle_snap;
        end
        default: begin
          read_word = '0;
        end
      endcase
    end
  end

  // Read data, held for the AHB side until the next read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_rdata <= '0;
    end else if (read_enable) begin
      ack_rdata <= read_word;
    end
  end

endmodule
