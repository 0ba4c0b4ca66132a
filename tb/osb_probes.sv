`timescale 1ns/1ps

// RESET SYNCHRONIZERS
module osb_reset_check (
  input logic clk,
  input logic rst_n_in,
  input logic scan_en,
  input logic rst_out
);

  bit      started = 0;
  int      edges = 3;                   // edges of clk since the port rose, counted up to 3
  realtime rise_time = 0.0;
  realtime edge_time = -1.0;

  string path;

  function automatic void fail(string message);
    osb_tb.fail($sformatf("%s: %s", path, message));
  endfunction

  initial begin
    path = $sformatf("%m");
    osb_tb.reset_checks++;
  end

  // Held off while scan_en is high.
  always @(posedge scan_en) begin
    #0.001;
    if (scan_en === 1'b1 && rst_out !== 1'b0)
      fail("the synchronized reset is asserted 1 ps after scan_en rose");
  end

  // Asserted at once, and still asserted when the port rises, even after a pulse shorter than a cycle.
  always @(negedge rst_n_in) begin
    #0.001;
    if (started && rst_n_in === 1'b0 && scan_en === 1'b0 && rst_out !== 1'b1)
      fail("the synchronized reset is not asserted 1 ps after the port fell");
  end

  always @(posedge rst_n_in) begin
    if (started && scan_en === 1'b0 && rst_out !== 1'b1)
      fail("the synchronized reset is not asserted when the port rises");
    rise_time = $realtime;
    // A rise on an edge of clk may count as before or after it, so that release is not judged.
    edges = edge_time == $realtime ? 3 : 0;
  end

  // The value at an edge is the one the domain's flops see there.
  always @(posedge clk) begin
    edge_time = $realtime;
    if (rise_time == $realtime)
      edges = 3;
    if (started && scan_en === 1'b1 && rst_out !== 1'b0)
      fail("the synchronized reset is asserted at an edge while scan_en is high");
    if (started && scan_en === 1'b0) begin
      if (rst_n_in === 1'b0 && rst_out !== 1'b1)
        fail("the synchronized reset is not asserted at an edge while the port is low");
      else if (rst_n_in === 1'b1 && rise_time < $realtime && edges < 3) begin
        edges++;
        if (edges <= 2 && rst_out !== 1'b1)
          fail($sformatf("the synchronized reset was released before edge %0d after the port rose", edges));
        if (edges == 3 && rst_out !== 1'b0)
          fail("the synchronized reset is still asserted at the third edge after the port rose");
      end
    end else if (rst_n_in === 1'b1 && rise_time < $realtime && edges < 3)
      edges++;
    started = 1;
  end

endmodule

// MACRO READS
module osb_read_probe (
  input logic rclk,
  input logic ren_in
);

  int bank = -1;

  // The bank number is read from the instance path, g_bank[b].
  initial begin
    string path;
    path = $sformatf("%m");
    for (int k = 0; k + 7 < path.len(); k++)
      if (path.substr(k, k + 6) == "g_bank[") begin
        bank = 0;
        for (int j = k + 7; j < path.len() && path[j] >= "0" && path[j] <= "9"; j++)
          bank = 10 * bank + (path[j] - "0");
        break;
      end
    if (bank < 0 || bank >= osb_ref_pkg::BANKS)
      osb_tb.fail($sformatf("%m: no bank number in the macro's path"));
    else
      osb_tb.macro_probes[bank]++;
  end

  always @(posedge rclk)
    if (ren_in === 1'b1 && bank >= 0 && bank < osb_ref_pkg::BANKS)
      osb_tb.macro_reads[bank]++;

endmodule

bind osb_reset_sync osb_reset_check u_reset_check (
  .clk      (clk),
  .rst_n_in (rst_n_in),
  .scan_en  (scan_en),
  .rst_out  (rst_out)
);

bind fakeregfile_128x64 osb_read_probe u_read_probe (
  .rclk   (rclk),
  .ren_in (ren_in)
);
