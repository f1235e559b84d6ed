library (rsu_shift_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(load) {
    variable_1 : total_output_net_capacitance;
    index_1("1,10");
  }

  cell ("rsu") {
    pin("core_clk") {
      direction : input;
      clock : true;
    }
    pin("ring_clk") {
      direction : input;
      clock : true;
    }
    pin("core_rst_n") {
      direction : input;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("95");
        }
        fall_constraint(scalar) {
          values("88");
        }
      }
    }
    pin("scan_en") {
      direction : input;
    }
    pin("test_mode") {
      direction : input;
    }
    bus("scan_in") {
      bus_type : "scan_in";
      direction : input;
      pin("scan_in[0]") {
        direction : input;
        timing() {
          related_pin : "core_clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("12");
          }
          fall_constraint(scalar) {
            values("16");
          }
        }
        timing() {
          related_pin : "core_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("30");
          }
          fall_constraint(scalar) {
            values("28");
          }
        }
      }
      pin("scan_in[1]") {
        direction : input;
        timing() {
          related_pin : "ring_clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("8");
          }
          fall_constraint(scalar) {
            values("16");
          }
        }
        timing() {
          related_pin : "ring_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("25");
          }
          fall_constraint(scalar) {
            values("24");
          }
        }
      }
    }
    bus("scan_out") {
      bus_type : "scan_out";
      direction : output;
      pin("scan_out[0]") {
        direction : output;
        timing() {
          related_pin : "core_clk";
          timing_type : rising_edge;
          sdf_cond : "1'b1";
          cell_rise(load) {
            values("290,308");
          }
          cell_fall(load) {
            values("281,299");
          }
        }
        timing() {
          related_pin : "core_clk";
          timing_type : rising_edge;
          cell_rise(load) {
            values("300,318");
          }
          cell_fall(load) {
            values("291,309");
          }
        }
      }
      pin("scan_out[1]") {
        direction : output;
        timing() {
          related_pin : "ring_clk";
          timing_type : rising_edge;
          sdf_cond : "1'b1";
          cell_rise(load) {
            values("302,320");
          }
          cell_fall(load) {
            values("292,310");
          }
        }
        timing() {
          related_pin : "ring_clk";
          timing_type : rising_edge;
          cell_rise(load) {
            values("311,329");
          }
          cell_fall(load) {
            values("302,320");
          }
        }
      }
    }
  }
}
