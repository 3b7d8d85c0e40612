/* written by tests/cases/column/gen_views.py */
library (cfr_test) {
  time_unit : "1ns";
  capacitive_load_unit (1,ff);
  lu_table_template(load_table) {
    variable_1 : total_output_net_capacitance;
    index_1("1, 4, 16, 64");
  }
  lu_table_template(slew_table) {
    variable_1 : constrained_pin_transition;
    index_1("0.005, 0.02, 0.08");
  }
  cell ("cfr") {
    area : 1234.5
    is_macro_cell : true;
    pin("clk_core") {
      direction : input;
      clock : true;
      capacitance : 1.2;
    }
    pin("clk_ring") {
      direction : input;
      clock : true;
      capacitance : 1.2;
    }
    pin("sym_strobe_in") {
      direction : input;
      capacitance : 2.5;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("0.19");
        }
        fall_constraint(scalar) {
          values("0.186");
        }
      }
    }
    pin("sym_strobe_out") {
      direction : output;
      capacitance : 0;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(load_table) {
          values("0.216, 0.219, 0.228, 0.26");
        }
        rise_transition(load_table) {
          values("0.006, 0.009, 0.022, 0.07");
        }
        cell_fall(load_table) {
          values("0.214, 0.217, 0.226, 0.256");
        }
        fall_transition(load_table) {
          values("0.005, 0.008, 0.02, 0.064");
        }
      }
    }
    pin("ring_in_valid") {
      direction : input;
      capacitance : 2.5;
      timing() {
        related_pin : "clk_ring";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("0.2");
        }
        fall_constraint(scalar) {
          values("0.196");
        }
      }
    }
    pin("ring_out_valid") {
      direction : output;
      capacitance : 0;
      timing() {
        related_pin : "clk_ring";
        timing_type : rising_edge;
        cell_rise(load_table) {
          values("0.23, 0.234, 0.244, 0.28");
        }
        rise_transition(load_table) {
          values("0.007, 0.01, 0.024, 0.074");
        }
        cell_fall(load_table) {
          values("0.228, 0.231, 0.241, 0.276");
        }
        fall_transition(load_table) {
          values("0.006, 0.009, 0.021, 0.068");
        }
      }
    }
    bus("ring_in_data") {
      direction : input;
      pin("ring_in_data[7]") {
        direction : input;
        capacitance : 2.5;
        timing() {
          related_pin : "clk_ring";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("0.197");
          }
          fall_constraint(scalar) {
            values("0.193");
          }
        }
      }
      pin("ring_in_data[6]") {
        direction : input;
        capacitance : 2.5;
        timing() {
          related_pin : "clk_ring";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("0.198");
          }
          fall_constraint(scalar) {
            values("0.194");
          }
        }
      }
      pin("ring_in_data[5]") {
        direction : input;
        capacitance : 2.5;
        timing() {
          related_pin : "clk_ring";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("0.199");
          }
          fall_constraint(scalar) {
            values("0.195");
          }
        }
      }
      pin("ring_in_data[4]") {
        direction : input;
        capacitance : 2.5;
        timing() {
          related_pin : "clk_ring";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("0.2");
          }
          fall_constraint(scalar) {
            values("0.196");
          }
        }
      }
      pin("ring_in_data[3]") {
        direction : input;
        capacitance : 2.5;
        timing() {
          related_pin : "clk_ring";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("0.201");
          }
          fall_constraint(scalar) {
            values("0.197");
          }
        }
      }
      pin("ring_in_data[2]") {
        direction : input;
        capacitance : 2.5;
        timing() {
          related_pin : "clk_ring";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("0.202");
          }
          fall_constraint(scalar) {
            values("0.198");
          }
        }
      }
      pin("ring_in_data[1]") {
        direction : input;
        capacitance : 2.5;
        timing() {
          related_pin : "clk_ring";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("0.203");
          }
          fall_constraint(scalar) {
            values("0.199");
          }
        }
      }
      pin("ring_in_data[0]") {
        direction : input;
        capacitance : 2.5;
        timing() {
          related_pin : "clk_ring";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("0.204");
          }
          fall_constraint(scalar) {
            values("0.2");
          }
        }
      }
    }
    bus("ring_out_data") {
      direction : output;
      pin("ring_out_data[7]") {
        direction : output;
        capacitance : 0;
        timing() {
          related_pin : "clk_ring";
          timing_type : rising_edge;
          cell_rise(load_table) {
            values("0.239, 0.243, 0.253, 0.289");
          }
          rise_transition(load_table) {
            values("0.007, 0.01, 0.024, 0.074");
          }
          cell_fall(load_table) {
            values("0.236, 0.239, 0.249, 0.285");
          }
          fall_transition(load_table) {
            values("0.006, 0.009, 0.021, 0.068");
          }
        }
      }
      pin("ring_out_data[6]") {
        direction : output;
        capacitance : 0;
        timing() {
          related_pin : "clk_ring";
          timing_type : rising_edge;
          cell_rise(load_table) {
            values("0.238, 0.242, 0.252, 0.288");
          }
          rise_transition(load_table) {
            values("0.007, 0.01, 0.024, 0.074");
          }
          cell_fall(load_table) {
            values("0.235, 0.238, 0.248, 0.284");
          }
          fall_transition(load_table) {
            values("0.006, 0.009, 0.021, 0.068");
          }
        }
      }
      pin("ring_out_data[5]") {
        direction : output;
        capacitance : 0;
        timing() {
          related_pin : "clk_ring";
          timing_type : rising_edge;
          cell_rise(load_table) {
            values("0.237, 0.241, 0.251, 0.287");
          }
          rise_transition(load_table) {
            values("0.007, 0.01, 0.024, 0.074");
          }
          cell_fall(load_table) {
            values("0.234, 0.237, 0.247, 0.283");
          }
          fall_transition(load_table) {
            values("0.006, 0.009, 0.021, 0.068");
          }
        }
      }
      pin("ring_out_data[4]") {
        direction : output;
        capacitance : 0;
        timing() {
          related_pin : "clk_ring";
          timing_type : rising_edge;
          cell_rise(load_table) {
            values("0.236, 0.24, 0.25, 0.286");
          }
          rise_transition(load_table) {
            values("0.007, 0.01, 0.024, 0.074");
          }
          cell_fall(load_table) {
            values("0.233, 0.236, 0.246, 0.282");
          }
          fall_transition(load_table) {
            values("0.006, 0.009, 0.021, 0.068");
          }
        }
      }
      pin("ring_out_data[3]") {
        direction : output;
        capacitance : 0;
        timing() {
          related_pin : "clk_ring";
          timing_type : rising_edge;
          cell_rise(load_table) {
            values("0.235, 0.239, 0.249, 0.285");
          }
          rise_transition(load_table) {
            values("0.007, 0.01, 0.024, 0.074");
          }
          cell_fall(load_table) {
            values("0.232, 0.235, 0.245, 0.281");
          }
          fall_transition(load_table) {
            values("0.006, 0.009, 0.021, 0.068");
          }
        }
      }
      pin("ring_out_data[2]") {
        direction : output;
        capacitance : 0;
        timing() {
          related_pin : "clk_ring";
          timing_type : rising_edge;
          cell_rise(load_table) {
            values("0.234, 0.238, 0.248, 0.284");
          }
          rise_transition(load_table) {
            values("0.007, 0.01, 0.024, 0.074");
          }
          cell_fall(load_table) {
            values("0.231, 0.234, 0.244, 0.28");
          }
          fall_transition(load_table) {
            values("0.006, 0.009, 0.021, 0.068");
          }
        }
      }
      pin("ring_out_data[1]") {
        direction : output;
        capacitance : 0;
        timing() {
          related_pin : "clk_ring";
          timing_type : rising_edge;
          cell_rise(load_table) {
            values("0.233, 0.237, 0.247, 0.283");
          }
          rise_transition(load_table) {
            values("0.007, 0.01, 0.024, 0.074");
          }
          cell_fall(load_table) {
            values("0.23, 0.233, 0.243, 0.279");
          }
          fall_transition(load_table) {
            values("0.006, 0.009, 0.021, 0.068");
          }
        }
      }
      pin("ring_out_data[0]") {
        direction : output;
        capacitance : 0;
        timing() {
          related_pin : "clk_ring";
          timing_type : rising_edge;
          cell_rise(load_table) {
            values("0.232, 0.236, 0.246, 0.282");
          }
          rise_transition(load_table) {
            values("0.007, 0.01, 0.024, 0.074");
          }
          cell_fall(load_table) {
            values("0.229, 0.232, 0.242, 0.278");
          }
          fall_transition(load_table) {
            values("0.006, 0.009, 0.021, 0.068");
          }
        }
      }
    }
  }
}
