/* written by hand for tests/test_compare_views.py, in the form that write_timing_model gives */
library (small_slow) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit : "1ns";
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("0.00100,  0.04680");
  }
  type ("adc_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("sinu_tsp") {
    area : 100.000;
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("1.50000");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("2.50000");
        }
      }
    }
    pin("link_valid") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100,  0.04680");
          values("3.00000,3.40000");
        }
        cell_fall(template_1) {
          index_1("0.00100,  0.04680");
          values("2.90000,3.20000");
        }
      }
    }
    pin("rst_n") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-2.00000");
        }
      }
    }
    bus("adc_data") {
      bus_type : adc_data;
      direction : input;
    pin("adc_data[1]") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("1.60000");
        }
        fall_constraint(scalar) {
          values("1.70000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-1.30000");
        }
        fall_constraint(scalar) {
          values("-1.20000");
        }
      }
    }
    pin("adc_data[0]") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-1.40000");
        }
      }
    }
    }
  }
}
