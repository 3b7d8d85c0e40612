/* written by tests/cases/column/gen_views.py */
library (cfr_test) {
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  lu_table_template(load_table) {
    variable_1 : total_output_net_capacitance;
    index_1("1, 4, 16, 64");
  }
  lu_table_template(slew_table) {
    variable_1 : constrained_pin_transition;
    index_1("5, 20, 80");
  }
  cell ("cfr") {
    area : 1234.5
    is_macro_cell : true;
    pin("clk_core") {
      direction : input;
      clock : true;
      capacitance : 1.2;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("300");
        }
        cell_fall(scalar) {
          values("304");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("310");
        }
        cell_fall(scalar) {
          values("314");
        }
      }
    }
    pin("clk_ring") {
      direction : input;
      clock : true;
      capacitance : 1.2;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("280");
        }
        cell_fall(scalar) {
          values("284");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("292");
        }
        cell_fall(scalar) {
          values("296");
        }
      }
    }
    pin("sym_strobe_in") {
      direction : input;
      capacitance : 2.5;
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-250");
        }
        fall_constraint(scalar) {
          values("-244");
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
          values("1180, 1186, 1204, 1270");
        }
        rise_transition(load_table) {
          values("10, 16, 40, 130");
        }
        cell_fall(load_table) {
          values("1175, 1180, 1198, 1260");
        }
        fall_transition(load_table) {
          values("8, 14, 36, 120");
        }
      }
    }
    pin("ring_in_valid") {
      direction : input;
      capacitance : 2.5;
      timing() {
        related_pin : "clk_ring";
        timing_type : setup_rising;
        rise_constraint(slew_table) {
          values("-240, -234, -210");
        }
        fall_constraint(slew_table) {
          values("-236, -230, -206");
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
          values("400, 409, 430, 500");
        }
        rise_transition(load_table) {
          values("12, 18, 44, 140");
        }
        cell_fall(load_table) {
          values("396, 402, 424, 490");
        }
        fall_transition(load_table) {
          values("9, 13, 38, 126");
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
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-209");
          }
          fall_constraint(scalar) {
            values("-205");
          }
        }
      }
      pin("ring_in_data[6]") {
        direction : input;
        capacitance : 2.5;
        timing() {
          related_pin : "clk_ring";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-212");
          }
          fall_constraint(scalar) {
            values("-208");
          }
        }
      }
      pin("ring_in_data[5]") {
        direction : input;
        capacitance : 2.5;
        timing() {
          related_pin : "clk_ring";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-215");
          }
          fall_constraint(scalar) {
            values("-211");
          }
        }
      }
      pin("ring_in_data[4]") {
        direction : input;
        capacitance : 2.5;
        timing() {
          related_pin : "clk_ring";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-218");
          }
          fall_constraint(scalar) {
            values("-214");
          }
        }
      }
      pin("ring_in_data[3]") {
        direction : input;
        capacitance : 2.5;
        timing() {
          related_pin : "clk_ring";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-221");
          }
          fall_constraint(scalar) {
            values("-217");
          }
        }
      }
      pin("ring_in_data[2]") {
        direction : input;
        capacitance : 2.5;
        timing() {
          related_pin : "clk_ring";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-224");
          }
          fall_constraint(scalar) {
            values("-220");
          }
        }
      }
      pin("ring_in_data[1]") {
        direction : input;
        capacitance : 2.5;
        timing() {
          related_pin : "clk_ring";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-227");
          }
          fall_constraint(scalar) {
            values("-223");
          }
        }
      }
      pin("ring_in_data[0]") {
        direction : input;
        capacitance : 2.5;
        timing() {
          related_pin : "clk_ring";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-230");
          }
          fall_constraint(scalar) {
            values("-226");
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
            values("424, 430, 454, 524");
          }
          rise_transition(load_table) {
            values("12, 18, 44, 140");
          }
          cell_fall(load_table) {
            values("412, 418, 440, 507");
          }
          fall_transition(load_table) {
            values("9, 13, 38, 126");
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
            values("422, 428, 452, 522");
          }
          rise_transition(load_table) {
            values("12, 18, 44, 140");
          }
          cell_fall(load_table) {
            values("411, 417, 439, 506");
          }
          fall_transition(load_table) {
            values("9, 13, 38, 126");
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
            values("420, 426, 450, 520");
          }
          rise_transition(load_table) {
            values("12, 18, 44, 140");
          }
          cell_fall(load_table) {
            values("410, 416, 438, 505");
          }
          fall_transition(load_table) {
            values("9, 13, 38, 126");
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
            values("418, 424, 448, 518");
          }
          rise_transition(load_table) {
            values("12, 18, 44, 140");
          }
          cell_fall(load_table) {
            values("409, 415, 437, 504");
          }
          fall_transition(load_table) {
            values("9, 13, 38, 126");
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
            values("416, 422, 446, 516");
          }
          rise_transition(load_table) {
            values("12, 18, 44, 140");
          }
          cell_fall(load_table) {
            values("408, 414, 436, 503");
          }
          fall_transition(load_table) {
            values("9, 13, 38, 126");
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
            values("414, 420, 444, 514");
          }
          rise_transition(load_table) {
            values("12, 18, 44, 140");
          }
          cell_fall(load_table) {
            values("407, 413, 435, 502");
          }
          fall_transition(load_table) {
            values("9, 13, 38, 126");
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
            values("412, 418, 442, 512");
          }
          rise_transition(load_table) {
            values("12, 18, 44, 140");
          }
          cell_fall(load_table) {
            values("406, 412, 434, 501");
          }
          fall_transition(load_table) {
            values("9, 13, 38, 126");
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
            values("410, 416, 440, 510");
          }
          rise_transition(load_table) {
            values("12, 18, 44, 140");
          }
          cell_fall(load_table) {
            values("405, 411, 433, 500");
          }
          fall_transition(load_table) {
            values("9, 13, 38, 126");
          }
        }
      }
    }
  }
}
