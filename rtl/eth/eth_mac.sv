// Gigabit Ethernet MAC

module eth_mac #(
  parameter int PHY_RESET_CYCLES = 1_250_000,
  parameter int MDC_HALF_PERIOD = 28,
  parameter int TX_BUFFER_BYTES = 10240,
  parameter int RX_FIFO_LOG2 = 12
) (
  // System domain
  input  logic        system_clk,
  input  logic        system_rst,

  input  logic        tx_valid,
  input  logic [7:0]  tx_data,
  input  logic        tx_last,
  output logic        tx_ready,

  output logic        rx_valid,
  output logic [7:0]  rx_data,
  output logic        rx_last,
  output logic        rx_good,
  input  logic        rx_ready,

  output logic [3:0]  rgmii_txd_rise,
  output logic [3:0]  rgmii_txd_fall,
  output logic        rgmii_tx_ctl_rise,
  output logic        rgmii_tx_ctl_fall,

  output logic        mdc_o,
  output logic        mdio_o,
  output logic        mdio_oe,
  input  logic        mdio_i,
  output logic        phy_reset_n_o,
  input  logic        phy_int_n_i,

  input  logic        mac_reg_valid,
  input  logic [9:0]  mac_reg_address,
  input  logic        mac_reg_write,
  input  logic [31:0] mac_reg_write_data,
  output logic        mac_reg_done,
  output logic [31:0] mac_reg_read_data,

  // PHY receive domain
  input  logic        phy_rx_clk,
  input  logic        phy_rx_rst,

  input  logic [3:0]  rgmii_rxd_rise,
  input  logic [3:0]  rgmii_rxd_fall,
  input  logic        rgmii_rx_ctl_rise,
  input  logic        rgmii_rx_ctl_fall,

  input  logic        rx_reg_valid,
  input  logic [9:0]  rx_reg_address,
  input  logic        rx_reg_write,
  input  logic [31:0] rx_reg_write_data,
  output logic        rx_reg_done,
  output logic [31:0] rx_reg_read_data
);

  // Block 8 words
  localparam logic [9:0] MAC_TX_FRAMES     = 10'd0;
  localparam logic [9:0] MAC_TX_BYTES      = 10'd1;
  localparam logic [9:0] MAC_TX_DROPPED    = 10'd2;
  localparam logic [9:0] MAC_MDIO_COMMAND  = 10'd3;
  localparam logic [9:0] MAC_MDIO_STATUS   = 10'd4;
  localparam logic [9:0] MAC_PHY_CONTROL   = 10'd5;
  localparam logic [9:0] MAC_PHY_INTERRUPT = 10'd6;

  // Receive, PHY receive domain
  logic                  fifo_wr_valid;
  logic [9:0]            fifo_wr_data;
  logic                  fifo_wr_ready;
  logic                  fifo_wr_abort;
  logic [RX_FIFO_LOG2:0] fifo_wr_level;

  eth_mac_rx #(.FIFO_LOG2(RX_FIFO_LOG2)) receiver (
    .clk(phy_rx_clk),
    .rst(phy_rx_rst),
    .rxd_rise(rgmii_rxd_rise),
    .rxd_fall(rgmii_rxd_fall),
    .rx_ctl_rise(rgmii_rx_ctl_rise),
    .rx_ctl_fall(rgmii_rx_ctl_fall),
    .fifo_valid(fifo_wr_valid),
    .fifo_data(fifo_wr_data),
    .fifo_ready(fifo_wr_ready),
    .fifo_abort(fifo_wr_abort),
    .fifo_level(fifo_wr_level),
    .reg_valid(rx_reg_valid),
    .reg_address(rx_reg_address),
    .reg_write(rx_reg_write),
    .reg_write_data(rx_reg_write_data),
    .reg_done(rx_reg_done),
    .reg_read_data(rx_reg_read_data)
  );

  // Received frames cross here: good (9), last (8), byte (7:0)
  logic                  fifo_rd_valid;
  logic [9:0]            fifo_rd_data;
  logic                  fifo_rd_ready;
  logic                  fifo_rd_abort;
  logic [RX_FIFO_LOG2:0] fifo_rd_level;

  cdc_fifo #(.WIDTH(10), .DEPTH_LOG2(RX_FIFO_LOG2)) rx_fifo (
    .wr_clk(phy_rx_clk),
    .wr_rst(phy_rx_rst),
    .wr_valid(fifo_wr_valid),
    .wr_data(fifo_wr_data),
    .wr_ready(fifo_wr_ready),
    .wr_abort(fifo_wr_abort),
    .wr_level(fifo_wr_level),
    .rd_clk(system_clk),
    .rd_rst(system_rst),
    .rd_valid(fifo_rd_valid),
    .rd_data(fifo_rd_data),
    .rd_ready(fifo_rd_ready),
    .rd_abort(fifo_rd_abort),
    .rd_level(fifo_rd_level)
  );

  // Close a frame cut by a flush with one bad last byte
  logic frame_open;
  logic closing;

  assign rx_valid = closing || fifo_rd_valid;
  assign rx_data = closing ? 8'h00 : fifo_rd_data[7:0];
  assign rx_last = closing || fifo_rd_data[8];
  assign rx_good = !closing && fifo_rd_data[9] && fifo_rd_data[8];
  assign fifo_rd_ready = rx_ready && !closing;

  always_ff @(posedge system_clk) begin
    if (system_rst) begin
      frame_open <= 1'b0;
      closing <= 1'b0;
    end else if (closing) begin
      if (rx_ready) begin
        closing <= 1'b0;
        frame_open <= 1'b0;
      end
    end else if (fifo_rd_abort) begin
      closing <= frame_open;
    end else if (fifo_rd_valid && rx_ready) begin
      frame_open <= !fifo_rd_data[8];
    end
  end

  // Transmit, system domain
  logic        tx_sent;
  logic [13:0] tx_sent_bytes;
  logic        tx_dropped;

  eth_mac_tx #(.BUFFER_BYTES(TX_BUFFER_BYTES)) transmitter (
    .clk(system_clk),
    .rst(system_rst),
    .tx_valid(tx_valid),
    .tx_data(tx_data),
    .tx_last(tx_last),
    .tx_ready(tx_ready),
    .txd_rise(rgmii_txd_rise),
    .txd_fall(rgmii_txd_fall),
    .tx_ctl_rise(rgmii_tx_ctl_rise),
    .tx_ctl_fall(rgmii_tx_ctl_fall),
    .sent(tx_sent),
    .sent_bytes(tx_sent_bytes),
    .dropped(tx_dropped)
  );

  // Synchronize the PHY pins
  logic mdio_in;
  logic phy_int_n;

  cdc_bit_sync #(.WIDTH(2)) pin_sync (
    .clk(system_clk), .d({mdio_i, phy_int_n_i}), .q({mdio_in, phy_int_n})
  );

  // MDIO, started a cycle after its command is written
  logic        mdio_start;
  logic        mdio_go;
  logic        mdio_busy;
  logic [15:0] mdio_read_data;
  logic [26:0] mdio_command;

  mdio_master #(.HALF_PERIOD(MDC_HALF_PERIOD)) management (
    .clk(system_clk),
    .rst(system_rst),
    .start(mdio_go),
    .read(mdio_command[26]),
    .phy_address(mdio_command[25:21]),
    .register_address(mdio_command[20:16]),
    .write_data(mdio_command[15:0]),
    .busy(mdio_busy),
    .read_data(mdio_read_data),
    .mdc(mdc_o),
    .mdio_out(mdio_o),
    .mdio_oe(mdio_oe),
    .mdio_in(mdio_in)
  );

  // PHY reset, held from a system reset for PHY_RESET_CYCLES and while the register asks
  logic [$clog2(PHY_RESET_CYCLES + 1)-1:0] phy_reset_count;
  logic                                    phy_reset_hold;

  always_ff @(posedge system_clk) begin
    if (system_rst) begin
      phy_reset_count <= ($clog2(PHY_RESET_CYCLES + 1))'(PHY_RESET_CYCLES);
      phy_reset_n_o <= 1'b0;
    end else begin
      if (phy_reset_count != '0) phy_reset_count <= phy_reset_count - 1'b1;
      phy_reset_n_o <= phy_reset_count == '0 && !phy_reset_hold;
    end
  end

  // Block 8 counters
  logic [31:0] tx_frames;
  logic [31:0] tx_bytes;
  logic [31:0] tx_drops;

  always_ff @(posedge system_clk) begin
    if (system_rst) begin
      tx_frames <= '0;
      tx_bytes <= '0;
      tx_drops <= '0;
    end else begin
      if (tx_sent) begin
        tx_frames <= tx_frames + 1'b1;
        tx_bytes <= tx_bytes + 32'(tx_sent_bytes);
      end
      tx_drops <= tx_drops + 32'(tx_dropped);
    end
  end

  // Block 8 register port, answered in the next cycle
  logic mac_write;

  assign mac_write = mac_reg_valid && mac_reg_write;
  assign mdio_start = mac_write && mac_reg_address == MAC_MDIO_COMMAND && !mdio_busy && !mdio_go &&
                      !system_rst;

  always_ff @(posedge system_clk) begin
    if (system_rst) begin
      mdio_command <= '0;
      mdio_go <= 1'b0;
      phy_reset_hold <= 1'b0;
      mac_reg_done <= 1'b0;
    end else begin
      mac_reg_done <= mac_reg_valid;
      mdio_go <= mdio_start;
      if (mdio_start) mdio_command <= mac_reg_write_data[26:0];
      if (mac_write && mac_reg_address == MAC_PHY_CONTROL) phy_reset_hold <= mac_reg_write_data[0];
    end

    if (mac_reg_valid) begin
      case (mac_reg_address)
        MAC_TX_FRAMES:     mac_reg_read_data <= tx_frames;
        MAC_TX_BYTES:      mac_reg_read_data <= tx_bytes;
        MAC_TX_DROPPED:    mac_reg_read_data <= tx_drops;
        MAC_MDIO_COMMAND:  mac_reg_read_data <= {5'd0, mdio_command};
        MAC_MDIO_STATUS:   mac_reg_read_data <= {mdio_busy || mdio_go, 15'd0, mdio_read_data};
        MAC_PHY_CONTROL:   mac_reg_read_data <= {30'd0, !phy_reset_n_o, phy_reset_hold};
        MAC_PHY_INTERRUPT: mac_reg_read_data <= {31'd0, !phy_int_n};
        default:           mac_reg_read_data <= '0;
      endcase
    end
  end

  // Leave the read level and the upper command bits open
  logic unused_bits;

  assign unused_bits = ^{fifo_rd_level, mac_reg_write_data[31:27]};

endmodule
