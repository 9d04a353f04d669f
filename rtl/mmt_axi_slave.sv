module mmt_axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_active,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0] axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        req_valid,
  output logic        req_tag,
  output logic        req_write,
  output logic [10:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        resp_tag,
  input  logic [1:0]  resp_code,
  input  logic [31:0] resp_rdata
);

  localparam logic [1:0] SLVERR = 2'b10;

  // input registers
  logic        awvalid_q;
  logic [10:0] awaddr_q;
  logic        wvalid_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic        arvalid_q;
  logic [10:0] araddr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awvalid_q <= 1'b0;
      wvalid_q <= 1'b0;
      arvalid_q <= 1'b0;
    end else begin
      awvalid_q <= axi_awvalid;
      wvalid_q <= axi_wvalid;
      arvalid_q <= axi_arvalid;
    end
  end

  always_ff @(posedge clk) begin
    awaddr_q <= axi_awaddr[12:2];
    wdata_q <= axi_wdata;
    wstrb_q <= axi_wstrb;
    araddr_q <= axi_araddr[12:2];
  end

  // Each ready is high for single cycles only, because the valid that
  // completes a handshake is seen one cycle later through its register.
  logic aw_window;
  logic w_window;
  logic ar_window;
  logic aw_accept;
  logic w_accept;
  logic ar_accept;

  assign aw_accept = aw_window & awvalid_q;
  assign w_accept = w_window & wvalid_q;
  assign ar_accept = ar_window & arvalid_q;

  // held accesses
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic        write_failed;
  logic        read_failed;
  logic [10:0] write_addr;
  logic [10:0] read_addr;
  logic        write_busy;
  logic        read_busy;
  logic        write_ready;
  logic        read_pending;
  logic        issue_write;
  logic        issue_read;
  logic        answered;
  logic        core_lost;

  assign write_busy = (req_valid & req_write) | axi_bvalid;
  assign read_busy = (req_valid & ~req_write) | axi_rvalid;
  assign write_ready = aw_held & w_held & ~write_busy;
  assign read_pending = ar_held & ~read_busy;
  assign issue_write = ~req_valid & write_ready;
  // a write offered or half accepted goes ahead of a read
  assign issue_read = ~req_valid & ~write_ready & read_pending & ~aw_held & ~w_held & ~awvalid_q & ~wvalid_q;
  // core_active falls one clk_core cycle before the core clears, and is used
  // at the edge that samples it. Through a register of its own it could still
  // read high after the clear, on one clk_axi phase, and a cleared resp_tag
  // would match.
  assign answered = req_valid & core_active & (resp_tag == req_tag);
  assign core_lost = req_valid & ~core_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
      aw_window <= 1'b0;
      w_window <= 1'b0;
      ar_window <= 1'b0;
    end else begin
      axi_awready <= core_active & ~axi_awready & ~aw_accept & ~aw_held & ~write_busy;
      axi_wready <= core_active & ~axi_wready & ~w_accept & ~w_held & ~write_busy;
      axi_arready <= core_active & ~axi_arready & ~ar_accept & ~ar_held & ~read_busy;
      aw_window <= axi_awready;
      w_window <= axi_wready;
      ar_window <= axi_arready;
    end
  end

  // An access that was accepted when the core went into reset ends with
  // SLVERR without reaching the core.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      write_failed <= 1'b0;
      read_failed <= 1'b0;
    end else begin
      if (aw_accept) begin
        aw_held <= 1'b1;
      end else if (answered & req_write) begin
        aw_held <= 1'b0;
      end else if (core_lost & req_write) begin
        aw_held <= 1'b0;
      end else if (issue_write & write_failed) begin
        aw_held <= 1'b0;
      end

      if (w_accept) begin
        w_held <= 1'b1;
      end else if (answered & req_write) begin
        w_held <= 1'b0;
      end else if (core_lost & req_write) begin
        w_held <= 1'b0;
      end else if (issue_write & write_failed) begin
        w_held <= 1'b0;
      end

      if (ar_accept) begin
        ar_held <= 1'b1;
      end else if (answered & ~req_write) begin
        ar_held <= 1'b0;
      end else if (core_lost & ~req_write) begin
        ar_held <= 1'b0;
      end else if (issue_read & read_failed) begin
        ar_held <= 1'b0;
      end

      if (issue_write & write_failed) begin
        write_failed <= 1'b0;
      end else if (~core_active & ~(req_valid & req_write) & (aw_held | w_held | aw_accept | w_accept)) begin
        write_failed <= 1'b1;
      end

      if (issue_read & read_failed) begin
        read_failed <= 1'b0;
      end else if (~core_active & ~(req_valid & ~req_write) & (ar_held | ar_accept)) begin
        read_failed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_accept) begin
      write_addr <= awaddr_q;
    end
    if (w_accept) begin
      req_wdata <= wdata_q;
      req_wstrb <= wstrb_q;
    end
    if (ar_accept) begin
      read_addr <= araddr_q;
    end
  end

  // request to the core
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_tag <= 1'b0;
      req_write <= 1'b0;
      req_addr <= 11'b0;
    end else if (answered | core_lost) begin
      req_valid <= 1'b0;
    end else if (core_active & issue_write & ~write_failed) begin
      req_valid <= 1'b1;
      req_tag <= ~resp_tag;
      req_write <= 1'b1;
      req_addr <= write_addr;
    end else if (core_active & issue_read & ~read_failed) begin
      req_valid <= 1'b1;
      req_tag <= ~resp_tag;
      req_write <= 1'b0;
      req_addr <= read_addr;
    end
  end

  // The response valids drop on the ready pins themselves, because a
  // registered ready would let the master take one response twice.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_bvalid <= 1'b0;
      axi_bresp <= 2'b0;
      axi_rvalid <= 1'b0;
      axi_rresp <= 2'b0;
      axi_rdata <= 32'b0;
    end else begin
      if (axi_bvalid & axi_bready) begin
        axi_bvalid <= 1'b0;
      end else if (answered & req_write) begin
        axi_bvalid <= 1'b1;
        axi_bresp <= resp_code;
      end else if ((core_lost & req_write) | (issue_write & write_failed)) begin
        axi_bvalid <= 1'b1;
        axi_bresp <= SLVERR;
      end

      if (axi_rvalid & axi_rready) begin
        axi_rvalid <= 1'b0;
      end else if (answered & ~req_write) begin
        axi_rvalid <= 1'b1;
        axi_rresp <= resp_code;
        axi_rdata <= resp_rdata;
      end else if ((core_lost & ~req_write) | (issue_read & read_failed)) begin
        axi_rvalid <= 1'b1;
        axi_rresp <= SLVERR;
        axi_rdata <= 32'b0;
      end
    end
  end

endmodule
