// Position link delay probes

`timescale 1ns/1ps

module po_delay_probe;

`ifdef SPC_DELAY_CELL_PS
  localparam longint CELL_PS = `SPC_DELAY_CELL_PS;
`else
  localparam longint CELL_PS = 0;
`endif
  localparam longint SLACK_PS = 1;
  localparam longint DATA_CELLS = 1;
  localparam int     FRAME_BYTES = 28;

  // Design points
  wire [2:0] setting   = spc_tb.dut.u_core.u_csr.po_delay;
  wire [2:0] select    = spc_tb.dut.u_core.u_po_tx.po_delay_sel;
  wire [2:0] mux_low   = {spc_tb.dut.u_core.u_po_delay.u_mux_out.S, spc_tb.dut.u_core.u_po_delay.u_mux_low.S1,
                          spc_tb.dut.u_core.u_po_delay.u_mux_low.S0};
  wire [2:0] mux_high  = {spc_tb.dut.u_core.u_po_delay.u_mux_out.S, spc_tb.dut.u_core.u_po_delay.u_mux_high.S1,
                          spc_tb.dut.u_core.u_po_delay.u_mux_high.S0};

  wire [8:0] line_in = spc_tb.dut.u_core.u_po_delay.data_in;

  wire clk      = spc_tb.clk;
  wire rst_n    = spc_tb.rst_n;
  wire po_clk   = spc_tb.po_clk;
  wire po_frame = spc_tb.po_frame;
  wire active   = spc_tb.armed && rst_n && !spc_tb.finished;

  string fault = "";

  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic string where(input bit in_frame);
    string text;
    text = in_frame ? ", in a frame" : "";
    return text;
  endfunction

  initial begin
    string shown;
    if (!$value$plusargs("po_delay_fault=%s", fault))
      fault = "";
    shown = "";
    if (fault != "")
      shown = {", fault ", fault};
    $display("[%s] PO_DELAY probes bound, delay cell %0d ps%s", spc_tb.stamp(), CELL_PS, shown);
  end

  // Select against the load rule, at every falling clk edge
  logic [2:0] setting_before = 3'd2;
  logic [2:0] select_before  = 3'd2;
  logic [2:0] expected       = 3'd2;
  logic       po_clk_before  = 1'b0;
  int         phase          = 3;
  longint     cycle          = 0;

  bit         pending        = 1'b0;
  bit         followed       = 1'b0;
  longint     write_cycle    = 0;
  int         write_phase    = 0;
  logic [2:0] new_setting    = 3'd2;
  int         writes_seen    = 0;
  int         follow_count [1:3];
  int         rise_count   [1:4];
  bit         phase_in_frame [0:2];

  // Frames cut by PO_RST and frames met by rst_n, with the setting at the time
  int         frame_rises    = 0;
  int         po_rst_cuts    = 0;
  int         resets_in_frame = 0;
  bit         frame_before   = 1'b0;

  initial begin
    for (int i = 1; i <= 3; i++)
      follow_count[i] = 0;
    for (int i = 1; i <= 4; i++)
      rise_count[i] = 0;
    for (int i = 0; i < 3; i++)
      phase_in_frame[i] = 1'b0;
  end

  always @(negedge clk) begin
    if (!spc_tb.armed || spc_tb.finished) begin
      // not judged before the first reset
    end else if (!rst_n) begin
      if (select !== 3'd2 || setting !== 3'd2)
        spc_tb.fail($sformatf("in reset: select %0d and PO_DELAY %0d, expected 2 and 2", select, setting));
      expected = 3'd2;
      phase    = 3;
      pending  = 1'b0;
      frame_rises = 0;
    end else begin
      cycle++;

      // Count clk cycles from each rising edge of po_clk; cycle 2 is the select load edge
      if (po_clk === 1'b1 && po_clk_before === 1'b0)
        phase = 0;
      else if (phase < 3)
        phase++;
      if (phase == 2)
        expected = setting_before;

      if (select !== expected)
        spc_tb.fail($sformatf("select %0d, expected %0d (PO_DELAY %0d, %0d cycles after a rising edge of po_clk)",
                              select, expected, setting, phase));
      if (mux_low !== select || mux_high !== select)
        spc_tb.fail($sformatf("po_clk multiplexer selects %0d and %0d against select %0d", mux_low, mux_high, select));

      // Follow each change of PO_DELAY to the select and to the first rising edge of po_clk
      if (setting !== setting_before) begin
        if (pending)
          spc_tb.fail("PO_DELAY changed again before the select followed");
        pending     = 1'b1;
        followed    = 1'b0;
        write_cycle = cycle;
        write_phase = phase;
        new_setting = setting;
        writes_seen++;
        if (phase < 3 && po_frame === 1'b1)
          phase_in_frame[phase] = 1'b1;
        $display("[%s] PO_DELAY %0d to %0d, %0d cycles after a rising edge of po_clk%s", spc_tb.stamp(),
                 setting_before, setting, phase, where(po_frame === 1'b1));
      end
      if (pending && !followed && select === new_setting) begin
        followed = 1'b1;
        if (cycle - write_cycle < 1 || cycle - write_cycle > 3)
          spc_tb.fail($sformatf("select followed PO_DELAY after %0d cycles", cycle - write_cycle));
        else if (write_phase == 2 && cycle - write_cycle != 3)
          spc_tb.fail($sformatf("PO_DELAY written at a select load edge, select followed after %0d cycles",
                                cycle - write_cycle));
        else
          follow_count[cycle - write_cycle]++;
      end else if (pending && followed && po_clk === 1'b1 && po_clk_before === 1'b0) begin
        pending = 1'b0;
        if (cycle - write_cycle > 4)
          spc_tb.fail($sformatf("first rising edge of po_clk with the new delay %0d cycles after PO_DELAY",
                                cycle - write_cycle));
        else
          rise_count[cycle - write_cycle]++;
        if (mux_low !== new_setting || mux_high !== new_setting)
          spc_tb.fail("first rising edge of po_clk after the select load without the new delay");
      end
      if (pending && cycle - write_cycle >= 4 && !followed) begin
        spc_tb.fail($sformatf("select still %0d four cycles after PO_DELAY became %0d", select, new_setting));
        pending = 1'b0;
      end else if (pending && cycle - write_cycle >= 5) begin
        spc_tb.fail("no rising edge of po_clk with the new delay within four cycles of PO_DELAY");
        pending = 1'b0;
      end

      // A frame that ends before its 28th byte was cut by PO_RST
      if (frame_before && po_frame === 1'b0 && frame_rises < FRAME_BYTES) begin
        po_rst_cuts += select != 3'd2 ? 1 : 0;
        $display("[%s] position frame cut after %0d bytes with select %0d and PO_DELAY %0d", spc_tb.stamp(),
                 frame_rises, select, setting);
      end
      if (po_clk === 1'b1 && po_clk_before === 1'b0)
        frame_rises = po_frame === 1'b1 ? frame_rises + 1 : 0;
    end
    select_before  = rst_n ? select : 3'd2;
    setting_before = rst_n ? setting : 3'd2;
    po_clk_before  = rst_n ? po_clk : 1'b0;
    frame_before   = rst_n ? po_frame : 1'b0;
  end

  // Take the values of the last falling clk edge, since the reset itself clears select and PO_DELAY
  always @(negedge rst_n)
    if (spc_tb.armed && frame_before) begin
      resets_in_frame += select_before != 3'd2 ? 1 : 0;
      $display("[%s] rst_n in a position frame with select %0d and PO_DELAY %0d", spc_tb.stamp(), select_before,
               setting_before);
    end

  // The select changes only at the clk edge one period after po_clk falls
  property select_at_load_edge;
    @(negedge clk) disable iff (!active)
      select != $past(select) |-> !$past(po_clk) && $past(po_clk, 2);
  endproperty

  assert property (select_at_load_edge)
    else spc_tb.fail($sformatf("assertion: select changed from %0d to %0d away from its load edge", $past(select),
                               select));

  // The data multiplexers share the select, with their inputs joined, so the data that enter the delay line hold
  // still across each change of the select: the reason for which the constraints time one setting alone
  property data_still_at_select_change;
    @(negedge clk) disable iff (!active)
      select != $past(select) |-> line_in == $past(line_in);
  endproperty

  assert property (data_still_at_select_change)
    else spc_tb.fail($sformatf("assertion: data into the delay line changed from %h to %h with the select",
                               $past(line_in), line_in));

  // Pin edges against the clk edge that launched them. With delay cell d, po_clk lies select * d and the data
  // DATA_CELLS * d after the clk edge, so po_clk lies (select - DATA_CELLS) * d after the data.
  longint posedge_ps   = 0;
  longint rise_ps      = -1;
  longint fall_ps      = -1;
  longint data_ps      = -1;
  longint paired_ps    = -1;
  longint reset_ps     = -1;
  int     rise_select  = 0;
  int     fall_select  = 0;
  int     rises_at     [0:7];
  int     pairs_at     [0:7];

  initial
    for (int i = 0; i < 8; i++) begin
      rises_at[i] = 0;
      pairs_at[i] = 0;
    end

  always @(posedge clk)
    posedge_ps = now_ps();

  always @(negedge rst_n) begin
    reset_ps = now_ps();
    rise_ps  = -1;
    fall_ps  = -1;
    data_ps  = -1;
  end

  function automatic bit pin_judged();
    return active && (reset_ps < 0 || now_ps() > reset_ps + 8 * CELL_PS + SLACK_PS);
  endfunction

  function automatic bit near(input longint seen, input longint wanted);
    return seen >= wanted - SLACK_PS && seen <= wanted + SLACK_PS;
  endfunction

  task automatic pair_edges();
    if (rise_ps >= posedge_ps && data_ps >= posedge_ps && paired_ps < posedge_ps) begin
      paired_ps = posedge_ps;
      if (!near(rise_ps - data_ps, (rise_select - DATA_CELLS) * CELL_PS))
        spc_tb.fail($sformatf("po_clk rises %0d ps after the data at select %0d, expected %0d ps", rise_ps - data_ps,
                              rise_select, (rise_select - DATA_CELLS) * CELL_PS));
      else
        pairs_at[rise_select]++;
    end
  endtask

  always @(po_clk) begin
    if (pin_judged() && (po_clk === 1'b1 || po_clk === 1'b0)) begin
      if (!near(now_ps() - posedge_ps, expected * CELL_PS))
        spc_tb.fail($sformatf("po_clk %s %0d ps after clk at select %0d, expected %0d ps",
                              po_clk ? "rises" : "falls", now_ps() - posedge_ps, expected, expected * CELL_PS));
      if (po_clk === 1'b1) begin
        if (fall_ps >= 0 && !near(now_ps() - fall_ps, 2 * spc_tb.period_ps + (expected - fall_select) * CELL_PS))
          spc_tb.fail($sformatf("po_clk low for %0d ps from select %0d to %0d", now_ps() - fall_ps, fall_select,
                                expected));
        rise_ps = now_ps();
        rise_select = expected;
        rises_at[expected]++;
        pair_edges();
      end else begin
        if (rise_ps >= 0 && !near(now_ps() - rise_ps, spc_tb.period_ps))
          spc_tb.fail($sformatf("po_clk high for %0d ps at select %0d, expected %0d ps", now_ps() - rise_ps, expected,
                                spc_tb.period_ps));
        fall_ps = now_ps();
        fall_select = expected;
      end
    end
  end

  always @(spc_tb.po_data or po_frame) begin
    if (pin_judged()) begin
      if (!near(now_ps() - posedge_ps, DATA_CELLS * CELL_PS))
        spc_tb.fail($sformatf("po_data or po_frame moved %0d ps after clk, expected %0d ps", now_ps() - posedge_ps,
                              DATA_CELLS * CELL_PS));
      data_ps = now_ps();
      pair_edges();
    end
  end

  // Faults that show the checks above failing; the committed runs set none. A force takes its value from
  // fault_value, which holds still, because a force follows every later change of the variable it names.
  logic [2:0] fault_value   = 3'd2;
  logic [2:0] fault_setting = 3'd2;
  logic [8:0] fault_line    = 9'd0;

  always @(negedge clk) begin
    if (fault == "select_at_write" && active && setting !== fault_setting) begin
      fault_value = setting;
      force spc_tb.dut.u_core.u_po_tx.po_delay_sel = fault_value;
      @(posedge clk);
      #0.1 release spc_tb.dut.u_core.u_po_tx.po_delay_sel;
    end else if (fault == "select_late" && active && setting !== fault_setting) begin
      fault_value = select;
      repeat (4)
        if (select !== setting)
          @(negedge clk);
      force spc_tb.dut.u_core.u_po_tx.po_delay_sel = fault_value;
      repeat (3) @(posedge clk);
      #0.1 release spc_tb.dut.u_core.u_po_tx.po_delay_sel;
    end
    fault_setting = setting;
  end

  logic [2:0] twice_setting = 3'd2;

  always @(negedge clk) begin
    if (fault == "setting_twice" && active && setting !== twice_setting) begin
      fault_value = ~setting;
      force spc_tb.dut.u_core.u_csr.po_delay = fault_value;
      @(posedge clk);
      #0.1 release spc_tb.dut.u_core.u_csr.po_delay;
    end
    twice_setting = setting;
  end

  always @(negedge po_frame) begin
    if (fault == "po_rst_select" && active && frame_rises > 0 && frame_rises < FRAME_BYTES) begin
      force spc_tb.dut.u_core.u_po_tx.po_delay_sel = 3'd2;
      repeat (100) @(posedge clk);
      release spc_tb.dut.u_core.u_po_tx.po_delay_sel;
    end
  end

  always @(negedge rst_n) begin
    if (fault == "reset_keeps_select" && spc_tb.armed && select_before != 3'd2) begin
      fault_value = select_before;
      force spc_tb.dut.u_core.u_po_tx.po_delay_sel = fault_value;
      @(posedge rst_n);
      repeat (2) @(posedge clk);
      release spc_tb.dut.u_core.u_po_tx.po_delay_sel;
    end
  end

  always @(select) begin
    if (fault == "data_at_select" && active) begin
      fault_line = ~line_in;
      force spc_tb.dut.u_core.u_po_delay.data_in = fault_line;
      @(posedge clk);
      #0.1 release spc_tb.dut.u_core.u_po_delay.data_in;
    end
  end

  initial begin
    if (fault == "mux_high_stuck") begin
      #1;
      force spc_tb.dut.u_core.u_po_delay.u_mux_out.S = 1'b0;
    end
  end

  // Close the books at the end of the run
  always @(posedge spc_tb.finished) begin
    $display("[%s] PO_DELAY probes: %0d changes; select followed after 1/2/3 cycles %0d/%0d/%0d times%s",
             spc_tb.stamp(), writes_seen, follow_count[1], follow_count[2], follow_count[3],
             $sformatf("; first new po_clk edge after 2/3/4 cycles %0d/%0d/%0d times", rise_count[2], rise_count[3],
                       rise_count[4]));
    $display("[%s] PO_DELAY probes: po_clk rises checked at select 0 to 7: %s; against the data: %s", spc_tb.stamp(),
             $sformatf("%0d %0d %0d %0d %0d %0d %0d %0d", rises_at[0], rises_at[1], rises_at[2], rises_at[3],
                       rises_at[4], rises_at[5], rises_at[6], rises_at[7]),
             $sformatf("%0d %0d %0d %0d %0d %0d %0d %0d", pairs_at[0], pairs_at[1], pairs_at[2], pairs_at[3],
                       pairs_at[4], pairs_at[5], pairs_at[6], pairs_at[7]));
    if (spc_tb.test_name == "po_delay") begin
      for (int i = 0; i < 3; i++)
        if (!phase_in_frame[i])
          spc_tb.fail($sformatf("no PO_DELAY write landed in a frame %0d cycles after a rising edge of po_clk", i));
      if (po_rst_cuts == 0)
        spc_tb.fail("no frame was cut by PO_RST with a select other than 2");
      if (resets_in_frame == 0)
        spc_tb.fail("no rst_n met a frame with a select other than 2");
      for (int i = 0; i < 8; i++)
        if (rises_at[i] == 0 || CELL_PS > 0 && pairs_at[i] == 0)
          spc_tb.fail($sformatf("no rising edge of po_clk was checked at select %0d, or none against the data", i));
    end
  end

endmodule

bind spc_tb po_delay_probe u_po_delay_probe ();
