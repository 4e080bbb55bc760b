// Clock-gate and delay-select probes

// Sign-off runs its mutants on the RTL flattened into one module spc_chip, where no module below the top is left.
// The probes therefore read only what stands in both that netlist and the RTL: the chip's pins, and the pins of kit
// cells and memory macros, bound into their models and told apart by instance path. A failed property prints a
// BENCH FAIL line and ends the run with $fatal.

`timescale 1ns/1ps

package gate_probes_pkg;

  // From the pin probe (gp_chip_probe)
  bit        armed       = 1'b0;  // rst_n has been seen low: nothing is judged before reset has acted
  bit        quiet       = 1'b0;  // no SPI register write has completed since rst_n was last low
  bit        scan        = 1'b0;  // test_mode has been high since rst_n was last low: nothing is judged
  int        writes      = 0;     // SPI register writes completed, for the summary

  // Read strobes at the macro pins of each memory wrapper (0 to 7 the profiles, 8 the calibration memory), as
  // sampled at the wrapper clock's last two falling edges; cleared with rst_n, which also clears the registers
  bit [8:0]  read_now    = '0;
  bit [8:0]  read_before = '0;
  int        reads [0:8];
  int        writes_at [0:8];
  int        gate_checks [0:8];

  // Select pins of the po_clk multiplexers, kept by the cell probes
  bit [1:0]  sel_low     = 2'd2;
  bit [1:0]  sel_high    = 2'd2;
  bit        sel_out     = 1'b0;
  bit [2:0]  sel_seen    = 3'd0;  // which of the three multiplexers were found
  bit        strobe      = 1'b0;  // raised at each falling edge of clk, when the multiplexer probes copy their pins

  int        solver_checks = 0;
  int        solver_found  = 0;
  int        read_gates_found = 0;
  int        macros_found  = 0;

  function automatic bit has(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // The memory of a path: 0 to 7 for u_core.g_prof[N], 8 for u_core.u_cal, -1 for neither
  function automatic int memory_of(input string text);
    string key;
    key = "g_prof[";
    for (int i = 0; i + key.len() < text.len(); i++)
      if (text.substr(i, i + key.len() - 1) == key) begin
        byte digit;
        digit = text[i + key.len()];
        if (digit >= "0" && digit <= "7")
          return int'(digit - "0");
      end
    return has(text, "u_cal.") ? 8 : -1;
  endfunction

  function automatic void fail(input string text);
    $display("[%0t] BENCH FAIL gate_probes: %s", $time, text);
    $fatal(1, "gate_probes: %s", text);
  endfunction

endpackage


// Pins of the chip: SPI writes decoded from the pins, rst_n, test_mode, and the po_clk delay select against PO_DELAY
module gp_chip_probe (
  input logic clk,
  input logic rst_n,
  input logic spi_sclk,
  input logic spi_cs_n,
  input logic spi_mosi,
  input logic po_clk,
  input logic test_mode
);
  import gate_probes_pkg::*;

  localparam logic [6:0] ADDR_PO_DELAY = 7'h17;
  localparam int         SETTLE        = 14;   // clk cycles from the 48th SPI edge to a select that must follow

  logic [47:0] bits       = '0;
  int          count      = 0;
  int          expected   = 2;     // PO_DELAY as the select must show it, -1 while unknown
  int          next_value = 2;
  int          settle     = 0;     // cycles left before expected takes next_value
  int          changes    = 0;
  int          load_edges = 0;
  int          checks     = 0;
  bit [2:0]    sel_last   = 3'd2;
  bit          po_clk_1   = 1'b0;  // po_clk at the last falling edge of clk
  bit          po_clk_2   = 1'b0;  // and the one before
  bit          judged     = 1'b0;  // the last sample was out of reset, so a change since can be judged
  bit          reset_since = 1'b0; // rst_n fell since the last sample

  int          edges      = 0;     // rising spi_sclk edges since spi_cs_n fell
  bit          cut        = 1'b0;  // rst_n met this transaction after its first edge: the design discards it

  // rst_n acts at once on every register these probes watch
  task automatic reset_seen();
    armed       = 1'b1;
    quiet       = 1'b1;
    scan        = 1'b0;
    count       = 0;
    expected    = 2;
    settle      = 0;
    read_now    = '0;
    read_before = '0;
    reset_since = 1'b1;
    if (edges > 0)
      cut = 1'b1;
  endtask

  always @(negedge rst_n) reset_seen();

  always @(posedge test_mode) scan = 1'b1;

  // SPI mode 0, sampled on rising spi_sclk: a command byte (bit 7 low for a write, bits 6:0 the address), eight
  // more bits, and 32 data bits; edges past the 48th do nothing. A transaction that rst_n meets after its first edge
  // is discarded by the design, and so here.
  always @(posedge spi_sclk) begin
    if (!spi_cs_n && !test_mode) begin
      edges++;
      if (!rst_n)
        cut = 1'b1;
      if (!cut) begin
        bits = {bits[46:0], spi_mosi};
        count++;
        if (count == 48 && !bits[47]) begin
          writes++;
          quiet = 1'b0;
          if (bits[46:40] == ADDR_PO_DELAY) begin
            next_value = int'(bits[2:0]);
            expected   = -1;
            settle     = SETTLE;
          end
        end
      end
    end
  end

  always @(posedge spi_cs_n or negedge spi_cs_n) begin
    count = 0;
    edges = 0;
    cut   = 1'b0;
  end

  always @(posedge clk) begin
    if (settle > 0) begin
      settle--;
      if (settle == 0)
        expected = next_value;
    end
  end

  // Judge at the falling edge of clk, a picosecond late, when every register of clk has settled
  always @(negedge clk) begin
    bit [2:0] sel;
    strobe = 1'b1;
    #0.001;
    strobe = 1'b0;
    if (!rst_n && !armed)
      reset_seen();
    sel = {sel_out, sel_low};
    if (armed && !scan && !test_mode && sel_seen == 3'b111) begin
      if (sel_high != sel_low)
        fail($sformatf("the po_clk multiplexers select %0d (low half) and %0d (high half)", sel_low, sel_high));
      if (!rst_n) begin
        if (sel != 3'd2)
          fail($sformatf("the po_clk delay select is %0d in reset, not 2", sel));
      end else begin
        // The select loads only at the clk edge one period after po_clk falls
        if (judged && !reset_since && sel != sel_last) begin
          changes++;
          if (!(po_clk_2 && !po_clk_1))
            fail($sformatf("the po_clk delay select changed from %0d to %0d at an edge that is not one period after po_clk fell",
                           sel_last, sel));
        end
        if (po_clk_2 && !po_clk_1)
          load_edges++;
        // and it shows PO_DELAY once a write has had time to reach it
        if (expected >= 0) begin
          checks++;
          if (sel != 3'(expected))
            fail($sformatf("the po_clk delay select is %0d, but PO_DELAY was written with %0d (or reset to 2) at least %0d cycles ago",
                           sel, expected, SETTLE));
        end
      end
      judged = rst_n;
    end else begin
      judged = 1'b0;
    end
    reset_since = 1'b0;
    sel_last    = sel;
    po_clk_2    = po_clk_1;
    po_clk_1    = po_clk;
  end

  // Fail at once when a probe target is missing, since a renamed instance would otherwise leave its check silent
  initial begin
    #1;
    if (solver_found != 1 || read_gates_found != 9 || macros_found != 9 || sel_seen != 3'b111)
      fail($sformatf("probe targets missing: solver gate %0d of 1, read gates %0d of 9, macros %0d of 9, po_clk multiplexers %b of 111",
                     solver_found, read_gates_found, macros_found, sel_seen));
  end

  final begin
    string text;
    text = "";
    for (int m = 0; m <= 8; m++)
      text = {text, $sformatf(" %0d/%0d/%0d", reads[m], writes_at[m], gate_checks[m])};
    $display("gate_probes: %0d SPI writes; solver gate %0d found, %0d quiet cycles judged; %0d macros and %0d read gates found, reads/writes/gate checks:%s; po_clk select: multiplexers %b, %0d checks against PO_DELAY, %0d changes, %0d load edges",
             writes, solver_found, solver_checks, macros_found, read_gates_found, text, sel_seen, checks, changes, load_edges);
  end

endmodule


// Every root or read clock gate. The solver branch's root gate (u_clk_rst.u_icg_solver) takes its enable from
// requests that all follow a register write (CTRL's solve enable, MEM_CMD, and the map loads and frames that an
// enabled solver starts), so from rst_n until the first SPI write it stays closed. A memory wrapper's read gate
// (u_icg_read) opens exactly in the cycle after a read of its macro, so that the read register takes only read data.
module gp_icg_probe (
  input logic CLK,
  input logic GATE,
  input logic SCE,
  input logic GCLK
);
  import gate_probes_pkg::*;

  string path;
  bit    solver;
  int    memory;

  initial begin
    path   = $sformatf("%m");
    solver = has(path, "u_clk_rst.u_icg_solver.");
    memory = has(path, "u_icg_read.") ? memory_of(path) : -1;
    if (solver)
      solver_found++;
    if (memory >= 0)
      read_gates_found++;
  end

  always @(negedge CLK) begin
    bit gate;
    bit test;
    gate = GATE;
    test = SCE;
    #0.001;
    if (armed && !scan && !test) begin
      if (solver && quiet) begin
        // Sampled again a picosecond after the edge, so that an rst_n falling at this edge has acted
        solver_checks++;
        if (GATE)
          fail($sformatf("the solver branch's root gate is open with test_mode low, before any register write since rst_n (%s)",
                         path));
      end
      if (memory >= 0) begin
        gate_checks[memory]++;
        if (gate != read_before[memory])
          fail($sformatf("memory %0d's read gate is %s in a cycle after the macro was %s (%s)", memory,
                         gate ? "open" : "closed", read_before[memory] ? "read" : "not read", path));
      end
    end
  end

endmodule


// The macros of the memory wrappers, whose read and write strobes the read gates follow
module gp_macro_probe (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN
);
  import gate_probes_pkg::*;

  int memory;

  initial begin
    memory = memory_of($sformatf("%m"));
    if (memory >= 0)
      macros_found++;
  end

  always @(negedge A_CLK) begin
    if (memory >= 0) begin
      read_before[memory] = read_now[memory];
      read_now[memory]    = A_MEN && A_REN && !A_WEN;
      if (A_MEN && A_REN && !A_WEN)
        reads[memory]++;
      if (A_MEN && A_WEN)
        writes_at[memory]++;
    end
  end

endmodule


// The select pins of the po_clk multiplexers of u_core.u_po_delay (not those of the data paths, g_data)
module gp_mux4_probe (
  input logic S0,
  input logic S1
);
  import gate_probes_pkg::*;

  int role = 0;

  initial begin
    string path;
    path = $sformatf("%m");
    if (has(path, "u_po_delay.u_mux_low."))
      role = 1;
    else if (has(path, "u_po_delay.u_mux_high."))
      role = 2;
    if (role != 0)
      sel_seen[role - 1] = 1'b1;
  end

  always @(posedge strobe) begin
    if (role == 1)
      sel_low = {S1, S0};
    else if (role == 2)
      sel_high = {S1, S0};
  end

endmodule

module gp_mux2_probe (
  input logic S
);
  import gate_probes_pkg::*;

  bit mine = 1'b0;

  initial begin
    mine = has($sformatf("%m"), "u_po_delay.u_mux_out.") && !has($sformatf("%m"), "g_data");
    if (mine)
      sel_seen[2] = 1'b1;
  end

  always @(posedge strobe) begin
    if (mine)
      sel_out = S;
  end

endmodule


bind spc_chip gp_chip_probe u_gp_chip_probe (
  .clk       (clk),
  .rst_n     (rst_n),
  .spi_sclk  (spi_sclk),
  .spi_cs_n  (spi_cs_n),
  .spi_mosi  (spi_mosi),
  .po_clk    (po_clk),
  .test_mode (test_mode)
);

bind sg13g2_slgcp_1 gp_icg_probe u_gp_icg_probe (.CLK(CLK), .GATE(GATE), .SCE(SCE), .GCLK(GCLK));

bind RM_IHPSG13_1P_512x32_c2_bm_bist gp_macro_probe u_gp_macro_probe (.A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN));
bind RM_IHPSG13_1P_64x64_c2_bm_bist  gp_macro_probe u_gp_macro_probe (.A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN));

bind sg13g2_mux4_1 gp_mux4_probe u_gp_mux4_probe (.S0(S0), .S1(S1));
bind sg13g2_mux2_1 gp_mux2_probe u_gp_mux2_probe (.S(S));
