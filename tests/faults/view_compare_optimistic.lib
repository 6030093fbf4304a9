/* view_compare_optimistic.lib: the SS timing view of sdc_compare.v, written
   by the layout tool from sdc_compare.sdc, with the setup of port a lowered
   by 40 ps and the hold check of port b removed */
library (sdc_compare_view) {
  comment : "";
  /* Early times stand in the groups with an sdf_cond. */
  delay_model : table_lookup;
  simulation : false;
  capacitive_load_unit (1,fF);
  leakage_power_unit : 1pW;
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1.000;

  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,320");
    index_2("0,5,10,20,40,80,160,320");
  }
  lu_table_template(template_2) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,320");
  }
  lu_table_template(template_3) {
    variable_1 : total_output_net_capacitance;
    index_1("0,1.44,2.88,5.76,11.52,23.04,46.08");
  }

  cell ("sdc_compare") {
    area : 0.962;
    is_macro_cell : true;
    timing_model_type : extracted;
    pin("a") {
      direction : input;
      capacitance : 0.5247;
      rise_capacitance : 0.524726;
      rise_capacitance_range (0.450610, 0.524726);
      fall_capacitance : 0.518657;
      fall_capacitance_range (0.442001, 0.518657);
      max_transition : 320.00000;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("-4.63,-5.92,-7.2,-9.68,-15.54,-18.25,-30.23,-32.8",\
 "-4.63,-5.92,-7.2,-9.68,-15.54,-18.25,-30.23,-32.8",\
 "-4.63,-5.92,-7.2,-9.68,-15.54,-18.25,-30.23,-32.8",\
 "-4.63,-5.92,-7.2,-9.68,-15.54,-18.25,-30.23,-32.8",\
 "-4.63,-5.92,-7.2,-9.68,-15.54,-18.25,-30.23,-32.8",\
 "-4.63,-5.92,-7.2,-9.68,-15.54,-18.25,-30.23,-32.8",\
 "-4.63,-5.92,-7.2,-9.68,-15.54,-18.25,-30.23,-32.8",\
 "-4.63,-5.92,-7.2,-9.68,-15.54,-18.25,-30.23,-32.8");
        }
        fall_constraint(template_1) {
 values("16.02,15.02,14.02,12.1,11.63,6.71,5.83,2.19",\
 "16.02,15.02,14.02,12.1,11.63,6.71,5.83,2.19",\
 "16.02,15.02,14.02,12.1,11.63,6.71,5.83,2.19",\
 "16.02,15.02,14.02,12.1,11.63,6.71,5.83,2.19",\
 "16.02,15.02,14.02,12.1,11.63,6.71,5.83,2.19",\
 "16.02,15.02,14.02,12.1,11.63,6.71,5.83,2.19",\
 "16.02,15.02,14.02,12.1,11.63,6.71,5.83,2.19",\
 "16.02,15.02,14.02,12.1,11.63,6.71,5.83,2.19");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("-15.32,-13.97,-12.61,-9.97,-10.28,-4.3,4.13,17.14",\
 "-15.32,-13.97,-12.61,-9.97,-10.28,-4.3,4.13,17.14",\
 "-15.32,-13.97,-12.61,-9.97,-10.28,-4.3,4.13,17.14",\
 "-15.32,-13.97,-12.61,-9.97,-10.28,-4.3,4.13,17.14",\
 "-15.32,-13.97,-12.61,-9.97,-10.28,-4.3,4.13,17.14",\
 "-15.32,-13.97,-12.61,-9.97,-10.28,-4.3,4.13,17.14",\
 "-15.32,-13.97,-12.61,-9.97,-10.28,-4.3,4.13,17.14",\
 "-15.32,-13.97,-12.61,-9.97,-10.28,-4.3,4.13,17.14");
        }
        fall_constraint(template_1) {
 values("-34.29,-32.98,-31.68,-29.14,-29.12,-19.78,-6.97,5.47",\
 "-34.29,-32.98,-31.68,-29.14,-29.12,-19.78,-6.97,5.47",\
 "-34.29,-32.98,-31.68,-29.14,-29.12,-19.78,-6.97,5.47",\
 "-34.29,-32.98,-31.68,-29.14,-29.12,-19.78,-6.97,5.47",\
 "-34.29,-32.98,-31.68,-29.14,-29.12,-19.78,-6.97,5.47",\
 "-34.29,-32.98,-31.68,-29.14,-29.12,-19.78,-6.97,5.47",\
 "-34.29,-32.98,-31.68,-29.14,-29.12,-19.78,-6.97,5.47",\
 "-34.29,-32.98,-31.68,-29.14,-29.12,-19.78,-6.97,5.47");
        }
      }
    }
    pin("b") {
      direction : input;
      capacitance : 0.5247;
      rise_capacitance : 0.524726;
      rise_capacitance_range (0.450610, 0.524726);
      fall_capacitance : 0.518657;
      fall_capacitance_range (0.442001, 0.518657);
      max_transition : 320.00000;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("24.68,26.03,27.39,30.03,29.72,35.7,44.13,57.14",\
 "24.68,26.03,27.39,30.03,29.72,35.7,44.13,57.14",\
 "24.68,26.03,27.39,30.03,29.72,35.7,44.13,57.14",\
 "24.68,26.03,27.39,30.03,29.72,35.7,44.13,57.14",\
 "24.68,26.03,27.39,30.03,29.72,35.7,44.13,57.14",\
 "24.68,26.03,27.39,30.03,29.72,35.7,44.13,57.14",\
 "24.68,26.03,27.39,30.03,29.72,35.7,44.13,57.14",\
 "24.68,26.03,27.39,30.03,29.72,35.7,44.13,57.14");
        }
        fall_constraint(template_1) {
 values("5.71,7.02,8.32,10.86,10.88,20.22,33.03,45.47",\
 "5.71,7.02,8.32,10.86,10.88,20.22,33.03,45.47",\
 "5.71,7.02,8.32,10.86,10.88,20.22,33.03,45.47",\
 "5.71,7.02,8.32,10.86,10.88,20.22,33.03,45.47",\
 "5.71,7.02,8.32,10.86,10.88,20.22,33.03,45.47",\
 "5.71,7.02,8.32,10.86,10.88,20.22,33.03,45.47",\
 "5.71,7.02,8.32,10.86,10.88,20.22,33.03,45.47",\
 "5.71,7.02,8.32,10.86,10.88,20.22,33.03,45.47");
        }
      }
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.3399;
      rise_capacitance : 1.339701;
      rise_capacitance_range (0.967050, 1.339701);
      fall_capacitance : 1.339914;
      fall_capacitance_range (0.957267, 1.339914);
      max_transition : 320.00000;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(template_2) {
 values("53.26,53.26,53.26,53.26,57.91,80.57,161.13,321.05");
        }
        fall_constraint(template_2) {
 values("41.07,41.07,41.07,41.07,47.84,80.57,161.13,321.05");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("123.38245");
        }
        fall_constraint(scalar) {
          values("123.38245");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("0.00000");
        }
        cell_fall(scalar) {
          values("0.00000");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("0.00000");
        }
        cell_fall(scalar) {
          values("0.00000");
        }
      }
    }
    pin("y") {
      direction : output;
      capacitance : 0.0000;
      rise_capacitance : 0.000000;
      rise_capacitance_range (0.000000, 0.000000);
      fall_capacitance : 0.000000;
      fall_capacitance_range (0.000000, 0.000000);
      max_transition : 320.00000;
      max_capacitance : 46.08000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_3) {
 values("59.44,74.73,87.24,108.35,146.35,220.29,367.51");
        }
        rise_transition(template_3) {
 values("17.08,39.05,58.87,97.13,175.03,333.95,656.41");
        }
        cell_fall(template_3) {
 values("58.82,75.44,88.51,107.54,138.75,195.83,307.61");
        }
        fall_transition(template_3) {
 values("21.1,40.09,54.97,81.64,134,242.05,465.09");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_3) {
 values("59.44,74.73,87.24,108.35,146.35,220.29,367.51");
        }
        rise_transition(template_3) {
 values("17.08,39.05,58.87,97.13,175.03,333.95,656.41");
        }
        cell_fall(template_3) {
 values("58.82,75.44,88.51,107.54,138.75,195.83,307.61");
        }
        fall_transition(template_3) {
 values("21.1,40.09,54.97,81.64,134,242.05,465.09");
        }
      }
    }
  }

}
