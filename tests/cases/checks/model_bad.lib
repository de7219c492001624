/*
 * Bad case of the model check: the timing model of model_bad.v at SS, written
 * by write_timing_model from model_bad.sdc with no wires, and then edited by
 * hand so that every entry of the data_in setup_rising tables is 20 ps larger.
 */
library (model_bad_SS) {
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
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,320");
    index_2("0,2.88,5.76,23.04,46.08,92.16");
  }
  lu_table_template(template_2) {
    variable_1 : total_output_net_capacitance;
    index_1("0,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_3) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,320");
    index_2("0,2.88,5.76,11.52,46.08,92.16");
  }
  lu_table_template(template_4) {
    variable_1 : total_output_net_capacitance;
    index_1("0,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_5) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,320");
  }
  lu_table_template(template_6) {
    variable_1 : input_net_transition;
    index_1("0,5,10,20,40,80,160,320");
  }
  lu_table_template(template_7) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,320");
    index_2("0,5,10,20,40,80,160,320");
  }
  lu_table_template(template_8) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,320");
    index_2("0,1.44,2.88,23.04,46.08");
  }
  lu_table_template(template_9) {
    variable_1 : total_output_net_capacitance;
    index_1("0,1.44,2.88,5.76,11.52,23.04,46.08");
  }
  type ("data_bus") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("model_bad") {
    area : 1.575;
    is_macro_cell : true;
    timing_model_type : extracted;
    pin("bus_out") {
      direction : output;
      capacitance : 0.0000;
      rise_capacitance : 0.000000;
      rise_capacitance_range (0.000000, 0.000000);
      fall_capacitance : 0.000000;
      fall_capacitance_range (0.000000, 0.000000);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_1) {
 values("123.01,133.56,143.23,198.91,272.72,420.19",\
 "130.11,140.66,150.33,206.01,279.82,427.29",\
 "137.89,148.44,158.11,213.79,287.6,435.07",\
 "151.89,162.45,172.12,227.8,301.61,449.08",\
 "171.75,182.3,191.97,247.66,321.46,468.93",\
 "199.29,209.84,219.51,275.19,349,496.47");
        }
        rise_transition(template_2) {
 values("7.22,26.55,46.31,86.58,167.92,331.12,657.7");
        }
        cell_fall(template_3) {
 values("127.47,136.77,144.66,159.12,243.11,354.67",\
 "134.57,143.87,151.76,166.22,250.21,361.77",\
 "142.35,151.65,159.54,174,257.99,369.55",\
 "156.34,165.65,173.54,187.99,271.99,383.54",\
 "176.2,185.5,193.39,207.85,291.84,403.4",\
 "203.75,213.05,220.94,235.4,319.4,430.95");
        }
        fall_transition(template_4) {
 values("8.28,35.56,63.23,119.54,233.3,461.76");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("127.04,137.59,147.26,202.94,276.75,424.22",\
 "134.14,144.7,154.37,210.04,283.85,431.32",\
 "141.91,152.47,162.14,217.81,291.62,439.09",\
 "155.91,166.47,176.14,231.82,305.62,453.09",\
 "175.79,186.34,196.02,251.69,325.5,472.97",\
 "203.43,213.98,223.65,279.33,353.14,500.61");
        }
        rise_transition(template_2) {
 values("7.32,26.6,46.34,86.59,167.93,331.12,657.7");
        }
        cell_fall(template_3) {
 values("131.63,140.94,148.82,163.27,247.25,358.8",\
 "138.74,148.04,155.93,170.37,254.36,365.91",\
 "146.51,155.81,163.7,178.14,262.13,373.68",\
 "160.5,169.8,177.69,192.13,276.12,387.67",\
 "180.38,189.68,197.57,212.01,296,407.55",\
 "208.03,217.34,225.22,239.67,323.65,435.21");
        }
        fall_transition(template_4) {
 values("8.35,35.6,63.26,119.56,233.32,461.77");
        }
      }
    }
    pin("clk_core") {
      direction : input;
      clock : true;
      capacitance : 0.5114;
      rise_capacitance : 0.511385;
      rise_capacitance_range (0.371711, 0.511385);
      fall_capacitance : 0.510635;
      fall_capacitance_range (0.365101, 0.510635);
      max_transition : 320.00000;
      timing() {
        related_pin : "clk_core";
        timing_type : min_pulse_width;
        rise_constraint(template_5) {
 values("50.96,51.25,51.53,52.04,52.99,53.7,55.43,58.99");
        }
        fall_constraint(template_5) {
 values("51.83,51.88,51.93,52.14,52.69,54.72,59.65,65.71");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("126.44872");
        }
        fall_constraint(scalar) {
          values("126.44872");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_6) {
 values("28.51,30.22,31.93,35.58,43.28,56.46,74.73,99.83");
        }
        cell_fall(template_6) {
 values("35.07,36.66,38.26,41.75,49.25,63.1,82.83,108.89");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_6) {
 values("29.53,31.25,32.97,36.61,44.3,57.5,75.85,101.07");
        }
        cell_fall(template_6) {
 values("36.05,37.65,39.24,42.74,50.23,64.09,83.94,110.12");
        }
      }
    }
    pin("data_in") {
      direction : input;
      capacitance : 0.5065;
      rise_capacitance : 0.506500;
      rise_capacitance_range (0.366815, 0.506500);
      fall_capacitance : 0.506375;
      fall_capacitance_range (0.360785, 0.506375);
      max_transition : 320.00000;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(template_7) {
 values("8.85,7.07,5.28,1.83,-4.82,-14.91,-28.99,-47.33",\
 "10.67,8.88,7.1,3.64,-3.01,-13.09,-27.17,-45.51",\
 "12.48,10.7,8.91,5.46,-1.19,-11.28,-25.36,-43.69",\
 "16.29,14.51,12.73,9.27,2.62,-7.46,-21.54,-39.88",\
 "24.41,22.63,20.84,17.39,10.74,0.65,-13.43,-31.77",\
 "38.64,36.86,35.08,31.62,24.97,14.88,0.8,-17.53",\
 "58.63,56.84,55.06,51.61,44.95,34.87,20.79,2.45",\
 "86.25,84.46,82.68,79.23,72.57,62.49,48.41,30.07");
        }
        fall_constraint(template_7) {
 values("28.69,27.12,25.54,22.11,15.33,4.49,-9.75,-28.04",\
 "30.52,28.94,27.37,23.94,17.15,6.32,-7.93,-26.22",\
 "32.34,30.77,29.19,25.76,18.98,8.14,-6.1,-24.39",\
 "36.14,34.57,33,29.56,22.78,11.94,-2.3,-20.59",\
 "44.29,42.71,41.14,37.71,30.92,20.09,5.85,-12.44",\
 "58.81,57.24,55.67,52.23,45.45,34.61,20.37,2.08",\
 "79.39,77.81,76.24,72.81,66.02,55.19,40.94,22.65",\
 "107.94,106.36,104.79,101.36,94.58,83.74,69.5,51.21");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(template_7) {
 values("28.01,29.98,31.96,35.77,43.11,54.24,69.77,90.6",\
 "26.36,28.33,30.31,34.12,41.46,52.59,68.12,88.96",\
 "24.71,26.68,28.66,32.47,39.81,50.95,66.48,87.31",\
 "21.27,23.24,25.22,29.03,36.37,47.5,63.03,83.86",\
 "13.89,15.86,17.84,21.65,28.99,40.13,55.66,76.49",\
 "0.73,2.7,4.67,8.49,15.83,26.96,42.49,63.32",\
 "-17.33,-15.35,-13.38,-9.56,-2.22,8.91,24.44,45.27",\
 "-41.65,-39.68,-37.7,-33.89,-26.55,-15.42,0.11,20.95");
        }
        fall_constraint(template_7) {
 values("19.37,21.11,22.85,26.64,34.16,46.26,62.2,82.69",\
 "17.72,19.45,21.19,24.99,32.51,44.61,60.54,81.03",\
 "16.06,17.8,19.54,23.33,30.85,42.95,58.89,79.38",\
 "12.62,14.36,16.1,19.9,27.41,39.51,55.45,75.94",\
 "5.22,6.96,8.7,12.5,20.01,32.11,48.05,68.54",\
 "-8.18,-6.44,-4.7,-0.91,6.61,18.71,34.65,55.14",\
 "-27.25,-25.51,-23.77,-19.97,-12.45,-0.36,15.58,36.07",\
 "-53.74,-52.01,-50.27,-46.47,-38.95,-26.85,-10.92,9.57");
        }
      }
    }
    pin("data_out") {
      direction : output;
      capacitance : 0.0000;
      rise_capacitance : 0.000000;
      rise_capacitance_range (0.000000, 0.000000);
      fall_capacitance : 0.000000;
      fall_capacitance_range (0.000000, 0.000000);
      max_transition : 320.00000;
      max_capacitance : 46.08000;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_8) {
 values("109.18,120.04,129.59,258.28,405.23",\
 "116.28,127.14,136.69,265.38,412.33",\
 "124.06,134.92,144.47,273.16,420.11",\
 "138.06,148.91,158.46,287.16,434.1",\
 "157.91,168.77,178.32,307.01,453.96",\
 "185.46,196.32,205.87,334.56,481.51");
        }
        rise_transition(template_9) {
 values("10.35,27.77,46.46,85.67,166.26,328.53,653.28");
        }
        cell_fall(template_8) {
 values("107.94,116.39,123.63,220.87,332.01",\
 "115.05,123.49,130.73,227.97,339.11",\
 "122.83,131.28,138.51,235.75,346.89",\
 "136.84,145.28,152.52,249.76,360.89",\
 "156.69,165.14,172.38,269.61,380.75",\
 "184.23,192.68,199.92,297.15,408.29");
        }
        fall_transition(template_9) {
 values("7.58,19.87,32.81,59.84,115.93,229.01,455.31");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_8) {
 values("113.1,124.34,133.97,262.63,409.59",\
 "120.2,131.44,141.08,269.73,416.69",\
 "127.97,139.21,148.85,277.51,424.46",\
 "141.96,153.2,162.84,291.49,438.45",\
 "161.84,173.09,182.72,311.38,458.33",\
 "189.49,200.74,210.37,339.03,485.99");
        }
        rise_transition(template_9) {
 values("11.13,28.34,46.89,85.89,166.29,328.54,653.29");
        }
        cell_fall(template_8) {
 values("111.8,120.65,128.05,225.27,336.39",\
 "118.91,127.75,135.16,232.37,343.49",\
 "126.68,135.52,142.93,240.14,351.26",\
 "140.68,149.52,156.93,254.14,365.26",\
 "160.55,169.4,176.8,274.02,385.14",\
 "188.19,197.04,204.44,301.65,412.78");
        }
        fall_transition(template_9) {
 values("8.19,20.52,33.33,60.14,116,229.01,455.31");
        }
      }
    }
    bus("data_bus") {
      bus_type : data_bus;
      direction : input;
      capacitance : 0.0000;
    pin("data_bus[1]") {
      direction : input;
      capacitance : 0.5788;
      rise_capacitance : 0.578766;
      rise_capacitance_range (0.419969, 0.578766);
      fall_capacitance : 0.578112;
      fall_capacitance_range (0.418268, 0.578112);
      max_transition : 320.00000;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(template_7) {
 values("46.64,44.61,42.57,39.1,34.31,27.92,18.78,8.38",\
 "48.46,46.43,44.4,40.93,36.13,29.75,20.6,10.2",\
 "50.29,48.25,46.22,42.75,37.95,31.57,22.43,12.03",\
 "54.09,52.06,50.03,46.55,41.76,35.38,26.23,15.83",\
 "62.23,60.2,58.17,54.7,49.9,43.52,34.38,23.98",\
 "76.76,74.73,72.7,69.22,64.43,58.05,48.9,38.5",\
 "97.58,95.55,93.52,90.05,85.25,78.87,69.73,59.33",\
 "126.56,124.52,122.49,119.02,114.22,107.84,98.7,88.3");
        }
        fall_constraint(template_7) {
 values("20.84,19.01,17.18,13.2,7.54,1.97,-5.18,-17.13",\
 "22.65,20.82,19,15.01,9.36,3.79,-3.36,-15.31",\
 "24.47,22.64,20.81,16.83,11.17,5.6,-1.55,-13.5",\
 "28.28,26.45,24.62,20.64,14.99,9.42,2.26,-9.69",\
 "36.4,34.57,32.74,28.76,23.1,17.53,10.38,-1.57",\
 "50.63,48.8,46.97,42.99,37.33,31.76,24.61,12.66",\
 "70.64,68.81,66.98,63,57.35,51.78,44.62,32.68",\
 "98.31,96.48,94.65,90.67,85.01,79.44,72.29,60.34");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(template_7) {
 values("-20.36,-18.11,-15.85,-11.87,-6.17,1.5,12.55,25.52",\
 "-22.02,-19.76,-17.51,-13.53,-7.83,-0.16,10.89,23.86",\
 "-23.67,-21.42,-19.17,-15.18,-9.49,-1.82,9.23,22.2",\
 "-27.11,-24.86,-22.6,-18.62,-12.92,-5.25,5.8,18.77",\
 "-34.51,-32.26,-30,-26.02,-20.32,-12.65,-1.6,11.37",\
 "-47.91,-45.66,-43.4,-39.42,-33.72,-26.05,-15,-2.04",\
 "-67.19,-64.94,-62.68,-58.7,-53,-45.33,-34.28,-21.31",\
 "-94.24,-91.99,-89.73,-85.75,-80.05,-72.38,-61.33,-48.37");
        }
        fall_constraint(template_7) {
 values("-4.86,-2.85,-0.84,3.52,9.92,18.21,28.98,42.79",\
 "-6.51,-4.5,-2.49,1.87,8.27,16.56,27.33,41.15",\
 "-8.16,-6.15,-4.14,0.22,6.62,14.91,25.68,39.5",\
 "-11.6,-9.59,-7.58,-3.22,3.18,11.47,22.24,36.06",\
 "-18.98,-16.97,-14.96,-10.6,-4.2,4.09,14.86,28.68",\
 "-32.14,-30.14,-28.13,-23.77,-17.36,-9.07,1.7,15.51",\
 "-50.19,-48.19,-46.18,-41.82,-35.41,-27.12,-16.35,-2.54",\
 "-74.52,-72.51,-70.5,-66.14,-59.74,-51.45,-40.68,-26.86");
        }
      }
    }
    pin("data_bus[0]") {
      direction : input;
      capacitance : 0.5065;
      rise_capacitance : 0.506500;
      rise_capacitance_range (0.366815, 0.506500);
      fall_capacitance : 0.506375;
      fall_capacitance_range (0.360785, 0.506375);
      max_transition : 320.00000;
      timing() {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint(template_7) {
 values("8.85,7.07,5.28,1.83,-4.82,-14.91,-28.99,-47.33",\
 "10.67,8.88,7.1,3.64,-3.01,-13.09,-27.17,-45.51",\
 "12.48,10.7,8.91,5.46,-1.19,-11.28,-25.36,-43.69",\
 "16.29,14.51,12.73,9.27,2.62,-7.46,-21.54,-39.88",\
 "24.41,22.63,20.84,17.39,10.74,0.65,-13.43,-31.77",\
 "38.64,36.86,35.08,31.62,24.97,14.88,0.8,-17.53",\
 "58.63,56.84,55.06,51.61,44.95,34.87,20.79,2.45",\
 "86.25,84.46,82.68,79.23,72.57,62.49,48.41,30.07");
        }
        fall_constraint(template_7) {
 values("28.69,27.12,25.54,22.11,15.33,4.49,-9.75,-28.04",\
 "30.52,28.94,27.37,23.94,17.15,6.32,-7.93,-26.22",\
 "32.34,30.77,29.19,25.76,18.98,8.14,-6.1,-24.39",\
 "36.14,34.57,33,29.56,22.78,11.94,-2.3,-20.59",\
 "44.29,42.71,41.14,37.71,30.92,20.09,5.85,-12.44",\
 "58.81,57.24,55.67,52.23,45.45,34.61,20.37,2.08",\
 "79.39,77.81,76.24,72.81,66.02,55.19,40.94,22.65",\
 "107.94,106.36,104.79,101.36,94.58,83.74,69.5,51.21");
        }
      }
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(template_7) {
 values("8.01,9.98,11.96,15.77,23.11,34.24,49.77,70.6",\
 "6.36,8.33,10.31,14.12,21.46,32.59,48.12,68.96",\
 "4.71,6.68,8.66,12.47,19.81,30.95,46.48,67.31",\
 "1.27,3.24,5.22,9.03,16.37,27.5,43.03,63.86",\
 "-6.11,-4.14,-2.16,1.65,8.99,20.13,35.66,56.49",\
 "-19.27,-17.3,-15.33,-11.51,-4.17,6.96,22.49,43.32",\
 "-37.33,-35.35,-33.38,-29.56,-22.22,-11.09,4.44,25.27",\
 "-61.65,-59.68,-57.7,-53.89,-46.55,-35.42,-19.89,0.95");
        }
        fall_constraint(template_7) {
 values("-0.63,1.11,2.85,6.64,14.16,26.26,42.2,62.69",\
 "-2.28,-0.55,1.19,4.99,12.51,24.61,40.54,61.03",\
 "-3.94,-2.2,-0.46,3.33,10.85,22.95,38.89,59.38",\
 "-7.38,-5.64,-3.9,-0.1,7.41,19.51,35.45,55.94",\
 "-14.78,-13.04,-11.3,-7.5,0.01,12.11,28.05,48.54",\
 "-28.18,-26.44,-24.7,-20.91,-13.39,-1.29,14.65,35.14",\
 "-47.25,-45.51,-43.77,-39.97,-32.45,-20.36,-4.42,16.07",\
 "-73.74,-72.01,-70.27,-66.47,-58.95,-46.85,-30.92,-10.43");
        }
      }
    }
    }
  }

}
