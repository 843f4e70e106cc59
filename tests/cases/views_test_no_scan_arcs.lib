/* ----------------------------------------------------------------------------
   views_test_no_scan_arcs.lib : test-mode view without scan_en arcs
   ---------------------------------------------------------------------------- */
library (rre12_test_slow_1p08V_125C) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  capacitive_load_unit (1,pF);
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;

  lu_table_template(constraint_2x2) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0.0186,0.6408");
    index_2("0.0186,0.6408");
  }

  cell ("rre12") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0202;
    }
    pin("axi_clk") {
      direction : input;
      clock : true;
      capacitance : 0.0041;
    }
    pin("scan_mode") {
      direction : input;
      capacitance : 0.1781;
    }
    pin("scan_en") {
      direction : input;
      capacitance : 0.0347;
    }
    pin("smp_data[0]") {
      direction : input;
      capacitance : 0.0021;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint_2x2) {
          values("-0.20615,-0.15022",\
                 "-0.26870,-0.21277");
        }
        fall_constraint(constraint_2x2) {
          values("-0.18004,-0.12533",\
                 "-0.24259,-0.18788");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint_2x2) {
          values("0.60375,0.57310",\
                 "0.66630,0.63565");
        }
        fall_constraint(constraint_2x2) {
          values("0.64526,0.61903",\
                 "0.70781,0.68158");
        }
      }
    }
  }
}
