// AHB registers and table loading

module ahb_registers (
  input  logic               hclk,
  input  logic               hresetn,
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rst_core_n,
  input  logic               rst_sram_n,
  input  logic               scan_en,
  input  logic               hsel,
  input  logic [15:0]        haddr,
  input  logic [1:0]         htrans,
  input  logic               hwrite,
  input  logic [2:0]         hsize,
  input  logic [31:0]        hwdata,
  input  logic               hready,
  output logic               hreadyout,
  output logic [31:0]        hrdata,
  output logic               hresp,
  output logic [2:0]         hold,
  output logic [2:0][12:0]   beamspot,
  output logic [2:0][5:0]    sector,
  output logic [31:0]        lever,
  output logic [2:0]         drop_clear,
  input  logic [2:0][15:0]   drop_count,
  input  logic [2:0]         drained,
  input  logic [2:0]         bist_start,
  input  logic [2:0]         bist_busy,
  output logic [2:0]         table_req,
  output logic               table_write,
  output logic [2:0]         table_sel,
  output logic [7:0]         table_addr,
  output logic [63:0]        table_wdata,
  input  logic [2:0]         table_done,
  input  logic [2:0][63:0]   table_rdata
);

  logic        request;
  logic [12:0] request_addr;
  logic        request_write;
  logic [63:0] request_data;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;

  // Serve the bus on hclk
  ahb_slave u_ahb_slave (
    .hclk(hclk),
    .hresetn(hresetn),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .request(request),
    .request_addr(request_addr),
    .request_write(request_write),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_error(response_error)
  );

  // Serve the core registers on clk
  core_registers u_core_registers (
    .clk(clk),
    .rst_core_n(rst_core_n),
    .rst_sram_n(rst_sram_n),
    .scan_en(scan_en),
    .request(request),
    .request_addr(request_addr),
    .request_write(request_write),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_error(response_error),
    .hold(hold),
    .beamspot(beamspot),
    .sector(sector),
    .lever(lever),
    .drop_clear(drop_clear),
    .drop_count(drop_count),
    .drained(drained),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .table_req(table_req),
    .table_write(table_write),
    .table_sel(table_sel),
    .table_addr(table_addr),
    .table_wdata(table_wdata),
    .table_done(table_done),
    .table_rdata(table_rdata)
  );

endmodule
