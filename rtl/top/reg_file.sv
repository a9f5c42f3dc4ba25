// Register file on the dsp clock, at the far end of the AHB handshake. We take
// the held request through a synchronizer, copy its fields into dsp registers,
// perform it in the next cycle (a write, or a read into the read data
// register) and raise the acknowledge, which falls again once the request is
// seen low. SYM_SNAP and SC_STATUS live in the status rows beside the
// partitions: for those we hold a select to the rows and wait a fixed number
// of cycles for their read chain before loading the read data. No request is
// served while the AHB side is in reset or catching up after a reset of
// either domain.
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

  // Status rows
  output logic         status_snap,
  output logic         status_select_valid,
  output logic         status_select_status,
  output logic [2:0]   status_select_subcarrier,
  input  logic [31:0]  status_word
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
  localparam logic [5:0] PAGES_STATUS = 6'h01;

  // Edges from a status read to its read data: our select register, the
  // rows' copy of it and four chain stages
  localparam int STATUS_LATENCY = 6;

  logic req_sync;
  logic peer_ok;
  logic [7:0] ready_delay;
  logic armed;
  logic access;
  logic pending;
  logic [9:0] addr_held;
  logic write_held;
  logic [27:0] wdata_held;
  logic status_page;
  logic write_enable;
  logic read_enable;
  logic status_start;
  logic status_busy;
  logic [2:0] status_count;
  logic status_done;
  logic snap;
  logic snap_delayed;
  logic snap_aligned;
  logic [31:0] cycle_count;
  logic [31:0] cycle_snap;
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
  assign access = armed && peer_ok && req_sync && !ack && !pending && !status_busy;
  assign status_page = (addr_held[9:4] == PAGES_STATUS);
  assign write_enable = pending && write_held;
  assign read_enable = pending && !write_held && !status_page;
  assign status_start = pending && !write_held && status_page;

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
    end else if (write_enable || read_enable || status_done) begin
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

  // The strobe leaves registered and each status row registers it again on
  // arrival before loading its symbol snapshots. The cycle count waits as
  // many stages, so all nine counters are still taken in one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_delayed <= 1'b0;
      snap_aligned <= 1'b0;
    end else begin
      snap_delayed <= snap;
      snap_aligned <= snap_delayed;
    end
  end

  assign status_snap = snap_delayed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_snap <= '0;
    end else if (snap_aligned) begin
      cycle_snap <= cycle_count;
    end
  end

  // Status reads
  // The select stays up for the whole wait, so the selected row reloads its
  // word every cycle and each later stage passes it on. The word that
  // arrives was sampled in a single cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_busy <= 1'b0;
      status_count <= '0;
    end else if (!peer_ok) begin
      status_busy <= 1'b0;
      status_count <= '0;
    end else if (status_start) begin
      status_busy <= 1'b1;
      status_count <= '0;
    end else if (status_done) begin
      status_busy <= 1'b0;
      status_count <= '0;
    end else if (status_busy) begin
      status_count <= status_count + 3'd1;
    end
  end

  assign status_done = status_busy && (status_count == 3'(STATUS_LATENCY - 1));
  assign status_select_valid = status_busy;
  assign status_select_status = addr_held[3];
  assign status_select_subcarrier = addr_held[2:0];

  // Read multiplexer
  always_comb begin
    read_word = '0;
    if (status_page) begin
      read_word = status_word;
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

  // Read data, held for the AHB side until the next read. It has no reset,
  // because the slave can still take it before it sees a dsp reset.
  always_ff @(posedge clk) begin
    if (read_enable || status_done) begin
      ack_rdata <= read_word;
    end
  end

endmodule
