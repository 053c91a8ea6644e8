module tb_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam int RESPONSE_OKAY = 0;
  localparam int RESPONSE_ERROR = 1;
  localparam int RESPONSE_RESET = 2;

  typedef struct packed {
    bit write;
    bit [11:0] address;
    bit [31:0] data;
    int tag;
  } transfer_t;

  transfer_t queue[$];
  transfer_t address_phase;
  transfer_t data_phase;
  bit address_active = 0;
  bit data_active = 0;
  int next_tag = 0;
  bit done[int];
  int result[int];
  bit [31:0] read_data[int];

  bit ready_seen = 1;
  bit response_seen = 0;
  bit [31:0] rdata_seen = 0;
  bit error_first = 0;
  int low_edges = 0;
  int errors = 0;
  bit hresetn_at_edge = 0;

  initial begin
    hsel = 0;
    haddr = 0;
    htrans = 0;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = 0;
  end

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0t ahb: %0s", $realtime, text);
  endfunction

  function automatic void finish(transfer_t item, int response, bit [31:0] data);
    done[item.tag] = 1;
    result[item.tag] = response;
    read_data[item.tag] = data;
  endfunction

  function automatic void drive_idle();
    hsel = 1'($urandom_range(1));
    htrans = 2'd0;
    haddr = 12'($urandom);
    hwrite = 1'($urandom_range(1));
  endfunction

  always @(posedge hclk) begin
    hresetn_at_edge = hresetn;
    #0.1;
    step();
  end

  // the master is reset with the slave, so cut transfers report RESPONSE_RESET
  task automatic step();
    if (hresetn !== 1'b1) begin
      if (data_active) finish(data_phase, RESPONSE_RESET, 0);
      if (address_active) finish(address_phase, RESPONSE_RESET, 0);
      data_active = 0;
      address_active = 0;
      drive_idle();
      if (hresetn_at_edge !== 1'b1) low_edges++;
      if (low_edges >= 3 && hreadyout !== 1'b1) fail("hreadyout is not 1 while hresetn is low");
      ready_seen = hreadyout === 1'b1;
      response_seen = 0;
      error_first = 0;
      return;
    end
    low_edges = 0;

    if (ready_seen) begin
      if (data_active) finish(data_phase, response_seen ? RESPONSE_ERROR : RESPONSE_OKAY, rdata_seen);
      data_active = address_active;
      data_phase = address_phase;
      address_active = 0;
      hwdata = data_active && data_phase.write ? data_phase.data : $urandom;
      if (queue.size() > 0) begin
        address_phase = queue.pop_front();
        address_active = 1;
        hsel = 1;
        htrans = 2'd2;
        haddr = address_phase.address;
        hwrite = address_phase.write;
        hsize = 3'd2;
      end else begin
        drive_idle();
      end
    end

    if ($isunknown({hreadyout, hresp})) fail("hreadyout or hresp unknown out of reset");
    if (!data_active && (hreadyout !== 1'b1 || hresp !== 1'b0)) fail("slave not ready and OKAY without a data phase of its own");
    if (error_first && !(hresp === 1'b1 && hreadyout === 1'b1)) fail("ERROR response not completed in its second cycle");
    if (!error_first && hresp === 1'b1 && hreadyout === 1'b1) fail("ERROR response without its first cycle");
    if (data_active && hreadyout === 1'b1 && !data_phase.write && $isunknown(hrdata)) fail("hrdata unknown in a read data phase");
    error_first = hresp === 1'b1 && hreadyout === 1'b0;
    ready_seen = hreadyout === 1'b1;
    response_seen = hresp === 1'b1;
    rdata_seen = hrdata;
  endtask

  task automatic start(bit write, bit [11:0] address, bit [31:0] data, output int tag);
    transfer_t item;
    item.write = write;
    item.address = address;
    item.data = data;
    item.tag = next_tag;
    tag = next_tag;
    next_tag++;
    queue.push_back(item);
  endtask

  task automatic collect(int tag, output int response, output bit [31:0] data);
    while (!done.exists(tag)) @(posedge hclk);
    response = result[tag];
    data = read_data[tag];
    done.delete(tag);
    result.delete(tag);
    read_data.delete(tag);
  endtask

  task automatic access(bit write, bit [11:0] address, bit [31:0] data_in, output int response, output bit [31:0] data_out);
    int tag;
    start(write, address, data_in, tag);
    collect(tag, response, data_out);
  endtask

endmodule
