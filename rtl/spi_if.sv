// SPI slave

module spi_if (
  input  logic        spi_clk,
  input  logic        rst_spi_n,
  input  logic        rst_spi_cs_n,
  input  logic        rst_spi_hold_n,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        clk,
  input  logic        clk_csr,
  input  logic        rst_n,
  output logic        request_open,
  output logic        reg_wr,
  output logic [6:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  logic        started;
  logic        hold_alive;
  logic        discarding;
  logic        interrupted;
  logic        bit_en;
  logic [5:0]  bit_count;
  logic [7:0]  command;
  logic [31:0] shift;
  logic        read_request;
  logic        write_request;
  logic        req_toggle;
  logic        req_write;
  logic [6:0]  req_addr;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic        ack_spi;
  logic        response_ready;
  logic        data_phase;
  logic        req_clk;
  logic        cs_n_clk;
  logic        req_seen;
  logic        req_new;
  logic        taken_valid;
  logic        taken_write;
  logic [6:0]  taken_addr;
  logic [31:0] taken_wdata;
  logic [31:0] read_data;

  // Mark the first edge after spi_cs_n falls
  always_ff @(posedge spi_clk or negedge rst_spi_cs_n) begin
    if (!rst_spi_cs_n)
      started <= 1'b0;
    else
      started <= 1'b1;
  end

  // Mark the first edge after rst_n rises
  always_ff @(posedge spi_clk or negedge rst_spi_hold_n) begin
    if (!rst_spi_hold_n)
      hold_alive <= 1'b0;
    else
      hold_alive <= 1'b1;
  end

  // Discard a transaction that rst_n has cut. An edge that comes after
  // this transaction's first one but before any edge since rst_n rose
  // does no work, and the rest are ignored until spi_cs_n rises.
  assign interrupted = started & ~hold_alive;

  always_ff @(posedge spi_clk or negedge rst_spi_cs_n) begin
    if (!rst_spi_cs_n)
      discarding <= 1'b0;
    else if (interrupted)
      discarding <= 1'b1;
  end

  assign bit_en = ~discarding & ~interrupted & (bit_count != 6'd48);

  // Count bits and shift in the command and data
  always_ff @(posedge spi_clk or negedge rst_spi_n) begin
    if (!rst_spi_n) begin
      bit_count <= 6'd0;
      command   <= 8'd0;
      shift     <= 32'd0;
    end else if (bit_en) begin
      bit_count <= bit_count + 6'd1;
      if (bit_count < 6'd8)
        command <= {command[6:0], spi_mosi};
      if (command[7] && bit_count == 6'd15)
        shift <= response_ready ? read_data : 32'd0;
      else
        shift <= {shift[30:0], spi_mosi};
    end
  end

  // Post a read after the address and a write after the last data bit
  assign read_request  = bit_en & (bit_count == 6'd7) & command[6];
  assign write_request = bit_en & (bit_count == 6'd47) & ~command[7];

  // Hold the request. Only rst_n clears it, so that spi_cs_n rising
  // straight after the last edge cannot cut a write that clk is taking.
  always_ff @(posedge spi_clk or negedge rst_spi_hold_n) begin
    if (!rst_spi_hold_n) begin
      req_toggle <= 1'b0;
      req_write  <= 1'b0;
      req_addr   <= 7'd0;
      req_wdata  <= 32'd0;
    end else if (read_request) begin
      req_toggle <= ~req_toggle;
      req_write  <= 1'b0;
      req_addr   <= {command[5:0], spi_mosi};
    end else if (write_request) begin
      req_toggle <= ~req_toggle;
      req_write  <= 1'b1;
      req_addr   <= command[6:0];
      req_wdata  <= {shift[30:0], spi_mosi};
    end
  end

  // Bring the acknowledge into spi_clk
  sync2 u_sync_ack (
    .clk   (spi_clk),
    .rst_n (rst_spi_hold_n),
    .d     (ack_toggle),
    .q     (ack_spi)
  );

  assign response_ready = ack_spi == req_toggle;

  // Drive read data on the falling edge
  assign data_phase = command[7] & ~discarding & (bit_count >= 6'd16) & (bit_count != 6'd48);

  always_ff @(negedge spi_clk or negedge rst_spi_n) begin
    if (!rst_spi_n)
      spi_miso <= 1'b0;
    else
      spi_miso <= data_phase & shift[31];
  end

  // Bring the request into clk
  sync2 u_sync_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_clk)
  );

  assign req_new = req_clk ^ req_seen;

  // Bring spi_cs_n into clk, so that the register clock opens from the
  // synchronised start of a transaction, well ahead of its request
  sync2 #(.RESET_VALUE(1'b1)) u_sync_cs (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_cs_n),
    .q     (cs_n_clk)
  );

  // Keep the register clock open from the synchronised fall of spi_cs_n,
  // and while a request is taken and served, which can end after spi_cs_n
  // has risen
  assign request_open = ~cs_n_clk | req_new | taken_valid;

  // Copy the held request into clk registers, so that the register
  // decode starts at clk registers and not at the crossing
  always_ff @(posedge clk_csr) begin
    if (req_new) begin
      taken_write <= req_write;
      taken_addr  <= req_addr;
      taken_wdata <= req_wdata;
    end
  end

  assign reg_wr    = taken_valid & taken_write;
  assign reg_addr  = taken_addr;
  assign reg_wdata = taken_wdata;

  // Serve the request and return the acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen   <= 1'b0;
      taken_valid  <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      req_seen  <= req_clk;
      taken_valid <= req_new;
      if (taken_valid)
        ack_toggle <= req_seen;
    end
  end

  always_ff @(posedge clk_csr or negedge rst_n) begin
    if (!rst_n)
      read_data <= 32'd0;
    else if (taken_valid && !taken_write)
      read_data <= reg_rdata;
  end

endmodule
