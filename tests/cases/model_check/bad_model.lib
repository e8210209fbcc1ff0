/* =========================================================================
   bad_model.lib
   Altered block model for the model check's self-test
   ========================================================================= */

/* Against ports.txt, the earliest tx_valid is 15 ps late, which the
   tolerance allows, and the latest tx_tag[1] 25 ps late. rxa_valid has
   no hold arc, and rxb_valid is left out. */
library (tubeworm4_slow) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  lu_table_template(check_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0.05,0.2");
    index_2("0.05,0.2");
  }
  lu_table_template(delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0.05,0.2");
    index_2("0.05,0.25");
  }
  type ("tx_tag") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("tubeworm4") {
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0241;
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("5.70253");
        }
      }
    }
    pin("tck") {
      direction : input;
      clock : true;
      capacitance : 0.0121;
    }
    pin("rxa_valid") {
      direction : input;
      capacitance : 0.0212;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check_2x2) {
 values("-0.90,-0.85",\
 "-0.95,-0.90");
        }
        fall_constraint(check_2x2) {
 values("-0.92,-0.86",\
 "-0.97,-0.91");
        }
      }
    }
    pin("tx_valid") {
      direction : output;
      capacitance : 0.0900;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_2x2) {
 values("2.80,3.20",\
 "2.90,3.30");
        }
        cell_fall(delay_2x2) {
 values("2.75,3.10",\
 "2.85,3.20");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_2x2) {
 values("2.85,3.25",\
 "2.95,3.35");
        }
        cell_fall(delay_2x2) {
 values("2.80,3.15",\
 "2.90,3.25");
        }
      }
    }
    bus("tx_tag") {
      bus_type : "tx_tag";
      direction : output;
      pin("tx_tag[0]") {
        direction : output;
        capacitance : 0.0900;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          sdf_cond : "1'b1";
          cell_rise(delay_2x2) {
 values("2.80,3.20",\
 "2.90,3.30");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(delay_2x2) {
 values("2.85,3.25",\
 "2.95,3.35");
          }
        }
      }
      pin("tx_tag[1]") {
        direction : output;
        capacitance : 0.0900;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          sdf_cond : "1'b1";
          cell_rise(delay_2x2) {
 values("2.80,3.20",\
 "2.90,3.30");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(delay_2x2) {
 values("2.875,3.275",\
 "2.975,3.375");
          }
        }
      }
    }
    pin("tdo") {
      direction : output;
      capacitance : 0.0566;
      timing() {
        related_pin : "tck";
        timing_type : falling_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_2x2) {
 values("1.02,1.40",\
 "1.08,1.46");
        }
      }
      timing() {
        related_pin : "tck";
        timing_type : falling_edge;
        cell_rise(delay_2x2) {
 values("1.05,1.43",\
 "1.11,1.49");
        }
      }
    }
  }
}
