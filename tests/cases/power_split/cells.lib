library (power_split_cells) {
  delay_model : table_lookup;
  cell (BUFx2_ASAP7_75t_L) {
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "A";
    }
  }
  cell (INVx1_ASAP7_75t_L) {
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "!A";
    }
  }
  cell (ICGx1_ASAP7_75t_L) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    statetable ("CLK ENA SE", "IQ") { \
      table : "L L L : - : L, \
               L - H : - : H, \
               H - - : - : N";
    }
    pin (IQ) {
      direction : internal;
    }
    pin (GCLK) {
      clock_gate_out_pin : true;
      direction : output;
      state_function : "CLK * IQ";
    }
    pin (CLK) {
      clock : true;
      clock_gate_clock_pin : true;
      direction : input;
    }
    pin (ENA) {
      clock_gate_enable_pin : true;
      direction : input;
    }
    pin (SE) {
      clock_gate_test_pin : true;
      direction : input;
    }
  }
  cell (DFFHQNx1_ASAP7_75t_L) {
    ff (IQN, IQNN) {
      clocked_on : "CLK";
      next_state : "!D";
    }
    pin (CLK) {
      clock : true;
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (QN) {
      direction : output;
      function : "IQN";
    }
  }
  cell (SDFHx1_ASAP7_75t_L) {
    ff (IQN, IQNN) {
      clocked_on : "CLK";
      next_state : "!((D * !SE) + (SE * SI))";
    }
    pin (CLK) {
      clock : true;
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (SE) {
      direction : input;
    }
    pin (SI) {
      direction : input;
    }
    pin (QN) {
      direction : output;
      function : "IQN";
    }
  }
}
