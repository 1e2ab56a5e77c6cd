// Register file macro model

`timescale 1ns/1ps

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [0:127];

  // Cell faults, off unless +fault_macro names the region of this macro
  bit       stuck_on = 0;
  bit [6:0] stuck_address;
  int       stuck_bit;
  bit       stuck_value;
  bit       coupling_on = 0;
  bit [6:0] aggressor;
  bit [6:0] victim;
  int       coupling_bit;
  bit       coupling_rise;
  bit       coupling_value;

  typedef string fields_t[$];

  function automatic fields_t split_fields(string text);
    fields_t fields;
    int from;
    from = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ":") begin
        fields.push_back(text.substr(from, i - 1));
        from = i + 1;
      end
    end
    return fields;
  endfunction

  // The instance path reads u_staging[5].u_sram.u_macro in the RTL,
  // u_staging__5___u_sram_u_macro in the netlist and gen_staging[5].u_staging
  // in the unit bench, so the region is the first number after "staging"
  function automatic int region_of(string path);
    int at;
    int region;
    at = -1;
    for (int i = 0; i + 7 <= path.len() && at < 0; i++) begin
      if (path.substr(i, i + 6) == "staging") begin
        at = i + 7;
      end
    end
    if (at < 0) begin
      return -1;
    end
    while (at < path.len() && (path[at] < "0" || path[at] > "9")) begin
      at++;
    end
    if (at >= path.len()) begin
      return -1;
    end
    region = 0;
    while (at < path.len() && path[at] >= "0" && path[at] <= "9") begin
      region = region * 10 + int'(path[at] - "0");
      at++;
    end
    return region;
  endfunction

  function automatic bit in_range(int value, int limit);
    return value >= 0 && value < limit;
  endfunction

  initial begin : faults
    string   path;
    string   text;
    fields_t fields;
    int      faulty;

    path = $sformatf("%m");
    if ($value$plusargs("fault_macro=%d", faulty) && faulty == region_of(path)) begin

      // Parse +fault_stuck=ADDRESS:BIT:VALUE
      if ($value$plusargs("fault_stuck=%s", text)) begin
        fields = split_fields(text);
        if (fields.size() != 3 || !in_range(fields[0].atoi(), 128) || !in_range(fields[1].atoi(), 64)
            || !in_range(fields[2].atoi(), 2)) begin
          $error("fault_stuck=%s is not ADDRESS:BIT:VALUE", text);
        end else begin
          stuck_on = 1;
          stuck_address = 7'(fields[0].atoi());
          stuck_bit = fields[1].atoi();
          stuck_value = fields[2].atoi() == 1;
          $display("model: %s: bit %0d of address %0d stuck at %0d", path, stuck_bit, stuck_address,
                   stuck_value);
        end
      end

      // Parse +fault_coupling=AGGRESSOR:VICTIM:BIT:rise|fall:VALUE
      if ($value$plusargs("fault_coupling=%s", text)) begin
        fields = split_fields(text);
        if (fields.size() != 5 || !in_range(fields[0].atoi(), 128) || !in_range(fields[1].atoi(), 128)
            || fields[0].atoi() == fields[1].atoi() || !in_range(fields[2].atoi(), 64)
            || !(fields[3] inside {"rise", "fall"}) || !in_range(fields[4].atoi(), 2)) begin
          $error("fault_coupling=%s is not AGGRESSOR:VICTIM:BIT:rise|fall:VALUE", text);
        end else begin
          coupling_on = 1;
          aggressor = 7'(fields[0].atoi());
          victim = 7'(fields[1].atoi());
          coupling_bit = fields[2].atoi();
          coupling_rise = fields[3] == "rise";
          coupling_value = fields[4].atoi() == 1;
          $display("model: %s: a %s of bit %0d at address %0d sets it to %0d at address %0d", path,
                   fields[3], coupling_bit, aggressor, coupling_value, victim);
        end
      end
    end
  end

  // Write the bits whose mask is set. A write that moves the aggressor bit
  // in the coupling's direction also sets the victim bit.
  always_ff @(posedge wclk) begin
    logic [63:0] written;
    if (wen_in) begin
      written = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      memory[waddr_in] <= written;
      if (coupling_on && waddr_in == aggressor
          && memory[waddr_in][coupling_bit] === !coupling_rise && written[coupling_bit] === coupling_rise) begin
        memory[victim][coupling_bit] <= coupling_value;
      end
    end
  end

  // Read at the clock edge, and hold the word while ren_in is low. Reading
  // an address in the cycle in which it is written returns unknown data.
  always_ff @(posedge rclk) begin
    logic [63:0] word;
    if (ren_in) begin
      word = memory[raddr_in];
      if (stuck_on && raddr_in == stuck_address) begin
        word[stuck_bit] = stuck_value;
      end
      if (wen_in && (waddr_in == raddr_in)) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= word;
      end
    end
  end

  // Outside scan shift each port's clock runs only in the cycles that use the
  // port, and in scan shift both clocks run together. An edge of one clock
  // alone with its port idle therefore shows a clock gate that lets through
  // edges, which costs power but changes no data.
  realtime read_edge = -1.0;
  realtime write_edge = -1.0;
  bit      read_idle = 0;
  bit      write_idle = 0;
  bit      leak_reported = 0;

  always @(posedge rclk) begin
    read_edge = $realtime;
    read_idle = ren_in === 1'b0;
  end

  always @(posedge wclk) begin
    write_edge = $realtime;
    write_idle = wen_in === 1'b0;
  end

  always @(negedge rclk) begin
    if (read_idle && write_edge != read_edge && !leak_reported) begin
      leak_reported = 1;
      $error("%m: the read clock ran with ren_in low and the write clock stopped (%0t)", read_edge);
    end
  end

  always @(negedge wclk) begin
    if (write_idle && read_edge != write_edge && !leak_reported) begin
      leak_reported = 1;
      $error("%m: the write clock ran with wen_in low and the read clock stopped (%0t)", write_edge);
    end
  end

endmodule
