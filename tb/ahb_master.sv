// AHB-Lite bus master

module ahb_master (
  input  logic        hclk,
  output logic        hresetn,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  import bench_pkg::*;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] WORD = 3'b010;
  localparam int TIMEOUT = 400;

  typedef struct {
    logic        hresetn;
    logic        hsel;
    logic [15:0] haddr;
    logic [1:0]  htrans;
    logic        hwrite;
    logic [2:0]  hsize;
    logic [2:0]  hburst;
    logic [3:0]  hprot;
    logic [31:0] hwdata;
  } pins_t;

  // Data phases in progress, for the idle check
  int data_phases;
  bit judging;
  longint transfers;

  // Pin values that the transfer class sets
  pins_t next;
  event next_changed;

  initial begin
    next.hresetn = 1'b0;
    next.hsel = 1'b0;
    next.haddr = 16'd0;
    next.htrans = IDLE;
    next.hwrite = 1'b0;
    next.hsize = WORD;
    next.hburst = 3'd0;
    next.hprot = 4'b0011;
    next.hwdata = 32'd0;
    data_phases = 0;
    judging = 1'b0;
    transfers = 0;
    drive_pins();
  end

  // Drive the pins from a module process
  // The logic that reads a signal written from a class method is not woken in Verilator, so the class
  // sets next and raises next_changed, and this process alone writes the pins.
  always @(next_changed) begin
    drive_pins();
  end

  function automatic void drive_pins();
    hresetn = next.hresetn;
    hsel = next.hsel;
    haddr = next.haddr;
    htrans = next.htrans;
    hwrite = next.hwrite;
    hsize = next.hsize;
    hburst = next.hburst;
    hprot = next.hprot;
    hwdata = next.hwdata;
  endfunction

  // Start judging at the first rising edge of hclk that sees hresetn low
  // The reset acts asynchronously, but a check in the time step of its assertion would race with it.
  always @(posedge hclk) begin
    if (!hresetn) begin
      judging = 1'b1;
    end
  end

  // Outputs of an idle slave, and of a slave in reset
  always @(negedge hclk) begin
    if (judging && (data_phases == 0 || !hresetn)) begin
      if (!hreadyout || hresp || hrdata != 32'd0) begin
        fail($sformatf("AHB: idle slave shows hreadyout %b hresp %b hrdata %h", hreadyout, hresp, hrdata));
      end
    end
  end

  // Bus cycles
  // Keep the tasks in a class, since Verilator inlines every call of a module task. Inlined, the nested
  // calls of the bench made one C++ file of 33 MB that took over 20 minutes to compile.
  class transfers_t;

    task automatic next_cycle();
      @(posedge hclk);
      #1;
    endtask

    function automatic void drive_idle();
      next.hsel = 1'b0;
      next.htrans = IDLE;
      next.hwrite = 1'b0;
      next.hsize = WORD;
      -> next_changed;
    endfunction

    function automatic void drive_address(input bit write, input logic [15:0] address, input logic [2:0] size,
                                          input logic [1:0] trans);
      next.hsel = 1'b1;
      next.haddr = address;
      next.htrans = trans;
      next.hwrite = write;
      next.hsize = size;
      next.hburst = 3'd0;
      next.hprot = 4'b0011;
      -> next_changed;
    endfunction

    // Follow one data phase to its end, checking the response form
    task automatic finish_data_phase(input bit write, input logic [15:0] address, output logic [31:0] read_data,
                                     output response_t response);
      int waits;
      bit error_seen;
      waits = 0;
      error_seen = 1'b0;
      read_data = 32'd0;
      forever begin
        @(negedge hclk);
        if (!hresetn) begin
          response = CUT;
          break;
        end
        if (hreadyout) begin
          if (hresp && !error_seen) begin
            fail($sformatf("AHB %h: ERROR without its first cycle", address));
          end
          if (!hresp && error_seen) begin
            fail($sformatf("AHB %h: OKAY after the first ERROR cycle", address));
          end
          if ((hresp || write) && hrdata != 32'd0) begin
            fail($sformatf("AHB %h: hrdata %h at the end of a write or an ERROR", address, hrdata));
          end
          response = hresp ? ERROR : OKAY;
          read_data = hrdata;
          break;
        end
        if (error_seen) begin
          fail($sformatf("AHB %h: ERROR first cycle repeated", address));
        end
        if (hrdata != 32'd0) begin
          fail($sformatf("AHB %h: hrdata %h during a wait state", address, hrdata));
        end
        error_seen = hresp;
        waits++;
        if (waits > TIMEOUT) begin
          fail($sformatf("AHB %h: no response in %0d cycles", address, TIMEOUT));
          response = CUT;
          break;
        end
      end
    endtask

    // One transfer whose address phase starts now
    task automatic transfer_now(input bit write, input logic [15:0] address, input logic [31:0] data,
                                input logic [2:0] size, input logic [1:0] trans, output logic [31:0] read_data,
                                output response_t response);
      drive_address(write, address, size, trans);
      next_cycle();
      drive_idle();
      next.hwdata = data;
      -> next_changed;
      data_phases++;
      transfers++;
      finish_data_phase(write, address, read_data, response);
      if (trans[1] == 1'b0 && response != OKAY) begin
        fail($sformatf("AHB %h: IDLE or BUSY transfer not answered OKAY", address));
      end
      next_cycle();
      data_phases--;
    endtask

    // One transfer, address phase in the next cycle
    task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                            input logic [2:0] size, input logic [1:0] trans, output logic [31:0] read_data,
                            output response_t response);
      next_cycle();
      transfer_now(write, address, data, size, trans, read_data, response);
    endtask

    task automatic read(input logic [15:0] address, output logic [31:0] data, output response_t response);
      transfer(1'b0, address, 32'd0, WORD, NONSEQ, data, response);
    endtask

    task automatic write(input logic [15:0] address, input logic [31:0] data, output response_t response);
      logic [31:0] ignored;
      transfer(1'b1, address, data, WORD, NONSEQ, ignored, response);
    endtask

    task automatic release_reset();
      @(posedge hclk);
      #1;
      next.hresetn = 1'b1;
      -> next_changed;
    endtask

    // Assert hresetn for some cycles and release it release_ns after a rising edge of hclk
    task automatic reset_bus(input int cycles, input real release_ns);
      @(posedge hclk);
      #1;
      next.hresetn = 1'b0;
      -> next_changed;
      drive_idle();
      repeat (cycles) @(posedge hclk);
      #(release_ns);
      next.hresetn = 1'b1;
      -> next_changed;
    endtask

    // Two transfers, the second address phase during the first data phase
    task automatic transfer_pair(input bit write [2], input logic [15:0] address [2], input logic [31:0] data [2],
                                 output logic [31:0] read_data [2], output response_t response [2]);
      next_cycle();
      drive_address(write[0], address[0], WORD, NONSEQ);
      next_cycle();
      drive_address(write[1], address[1], WORD, NONSEQ);
      next.hwdata = data[0];
      -> next_changed;
      data_phases++;
      transfers += 2;
      finish_data_phase(write[0], address[0], read_data[0], response[0]);
      next_cycle();
      drive_idle();
      next.hwdata = data[1];
      -> next_changed;
      finish_data_phase(write[1], address[1], read_data[1], response[1]);
      next_cycle();
      data_phases--;
    endtask

  endclass

  // Calls into the transfer class, one line each
  transfers_t port = new;

  task automatic read(input logic [15:0] address, output logic [31:0] data, output response_t response);
    port.read(address, data, response);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data, output response_t response);
    port.write(address, data, response);
  endtask

  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                          input logic [2:0] size, input logic [1:0] trans, output logic [31:0] read_data,
                          output response_t response);
    port.transfer(write, address, data, size, trans, read_data, response);
  endtask

  task automatic transfer_now(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input logic [2:0] size, input logic [1:0] trans, output logic [31:0] read_data,
                              output response_t response);
    port.transfer_now(write, address, data, size, trans, read_data, response);
  endtask

  task automatic transfer_pair(input bit write [2], input logic [15:0] address [2], input logic [31:0] data [2],
                               output logic [31:0] read_data [2], output response_t response [2]);
    port.transfer_pair(write, address, data, read_data, response);
  endtask

  task automatic release_reset();
    port.release_reset();
  endtask

  task automatic reset_bus(input int cycles, input real release_ns);
    port.reset_bus(cycles, release_ns);
  endtask

endmodule
