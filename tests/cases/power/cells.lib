library (cells) {
  time_unit : "1ns";
  voltage_unit : "1V";
  capacitive_load_unit (1,pf);
  leakage_power_unit : "1uW";

  cell (BUFx2_ASAP7_75t_R) {
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "A";
    }
  }

  cell (INVx1_ASAP7_75t_R) {
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "!A";
    }
  }

  cell (NAND2xp5_ASAP7_75t_R) {
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "!(A & B)";
    }
  }

  cell (DFFHQNx1_ASAP7_75t_R) {
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "!D";
    }
    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (D) {
      direction : input;
    }
    pin (QN) {
      direction : output;
      function : "IQN";
    }
  }

  cell (ICGx1_ASAP7_75t_R) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    pin (CLK) {
      direction : input;
      clock : true;
      clock_gate_clock_pin : true;
    }
    pin (ENA) {
      direction : input;
      clock_gate_enable_pin : true;
    }
    pin (SE) {
      direction : input;
      clock_gate_test_pin : true;
    }
    pin (GCLK) {
      direction : output;
      clock_gate_out_pin : true;
    }
  }

  cell (fakeregfile_128x64) {
    memory () {
      type : ram;
      address_width : 7;
      word_width : 64;
    }
    pin (rclk) {
      direction : input;
      clock : true;
    }
    pin (wclk) {
      direction : input;
      clock : true;
    }
    pin (ren_in) {
      direction : input;
    }
    pin (wen_in) {
      direction : input;
    }
    bus (rdata_out) {
      direction : output;
    }
  }
}
