library (sandpiper_tlb_func_ss) {
  comment : "";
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

  voltage_map("VDD", 0.63);
  voltage_map("VSS", 0.00);
  lu_table_template(template_26) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,319.31");
  }
  lu_table_template(template_27) {
    variable_1 : input_net_transition;
    index_1("0,5,10,20,40,80,160,319.31");
  }
  lu_table_template(template_31) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,317.083");
  }
  lu_table_template(template_32) {
    variable_1 : input_net_transition;
    index_1("0,5,10,20,40,80,160,317.083");
  }
  lu_table_template(template_39) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,319.31");
    index_2("0,5,10,20,40,80,160,319.795");
  }
  lu_table_template(template_41) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,319.31");
    index_2("0.1129,5.76,46.08,92.16");
  }
  lu_table_template(template_42) {
    variable_1 : total_output_net_capacitance;
    index_1("0.1129,1.44,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_43) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,319.31");
    index_2("0.1129,2.88,11.52,46.08,92.16");
  }
  lu_table_template(template_3227) {
    variable_1 : total_output_net_capacitance;
    index_1("0.1295,1.44,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_3229) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,319.31");
    index_2("0.1295,5.76,46.08,92.16");
  }
  lu_table_template(template_3230) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,319.31");
    index_2("0.1295,2.88,11.52,46.08,92.16");
  }
  lu_table_template(template_3479) {
    variable_1 : total_output_net_capacitance;
    index_1("0.1295,1.44,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_3480) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,319.31");
    index_2("0.1068,2.88,11.52,46.08,92.16");
  }
  lu_table_template(template_3481) {
    variable_1 : total_output_net_capacitance;
    index_1("0.1068,1.44,2.88,5.76,11.52,23.04,46.08,92.16");
  }
  lu_table_template(template_3482) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20,40,80,160,319.31");
    index_2("0.1068,2.88,5.76,23.04,46.08,92.16");
  }
  type ("tp0_rsp_status") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("sandpiper_tlb") {
    area : 14860.787;
    is_macro_cell : true;
    timing_model_type : extracted;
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
      capacitance : 2.5994;
      rise_capacitance : 2.596655;
      rise_capacitance_range (2.064485, 2.596655);
      fall_capacitance : 2.599365;
      fall_capacitance_range (2.029455, 2.599365);
      max_transition : 319.31039;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(template_26) {
 values("136.93,137.07,137.18,137.19,136.57,135.32,132.77,127.31");
        }
        fall_constraint(template_26) {
 values("176.56,176.74,176.93,177.48,179.05,181.67,186.14,194.2");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("889.40369");
        }
        fall_constraint(scalar) {
          values("889.40369");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_27) {
 values("287.59,289.14,290.66,293.41,297.81,303.58,311.04,320.11");
        }
        cell_fall(template_27) {
 values("294.64,296.2,297.76,300.78,306.27,313.98,324.95,340.78");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_27) {
 values("355.14,356.69,358.21,360.94,365.33,371.11,378.61,387.75");
        }
        cell_fall(template_27) {
 values("377.51,379.08,380.64,383.65,389.13,396.84,407.85,423.75");
        }
      }
    }
    pin("hclk") {
      direction : input;
      clock : true;
      capacitance : 5.4626;
      rise_capacitance : 5.459857;
      rise_capacitance_range (4.927687, 5.459857);
      fall_capacitance : 5.462567;
      fall_capacitance_range (4.892657, 5.462567);
      max_transition : 317.08264;
      timing() {
        related_pin : "hclk";
        timing_type : min_pulse_width;
        rise_constraint(template_31) {
 values("87.68,87.81,87.88,87.81,87.18,85.91,83.34,78");
        }
        fall_constraint(template_31) {
 values("99.51,99.68,99.9,100.49,101.97,104.47,108.77,116.46");
        }
      }
      timing() {
        related_pin : "hclk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("949.10614");
        }
        fall_constraint(scalar) {
          values("949.10614");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_32) {
 values("182.5,184.05,185.52,188.16,192.43,198.17,205.69,214.86");
        }
        cell_fall(template_32) {
 values("183.53,185.1,186.64,189.61,194.96,202.62,213.63,229.4");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_32) {
 values("209.93,211.47,212.93,215.54,219.79,225.5,233.02,242.2");
        }
        cell_fall(template_32) {
 values("221.43,223,224.53,227.48,232.76,240.33,251.23,266.84");
        }
      }
    }
    pin("tp0_req_valid") {
      direction : input;
      capacitance : 0.7963;
      rise_capacitance : 0.796325;
      rise_capacitance_range (0.656640, 0.796325);
      fall_capacitance : 0.796200;
      fall_capacitance_range (0.650610, 0.796200);
      max_transition : 319.79523;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_39) {
 values("189.87,188.06,186.25,182.86,176.26,166,151.68,131.77",\
 "191.49,189.68,187.87,184.48,177.89,167.62,153.3,133.39",\
 "193.09,191.28,189.47,186.08,179.48,169.22,154.9,134.99",\
 "195.96,194.15,192.34,188.95,182.36,172.09,157.77,137.86",\
 "200.57,198.76,196.95,193.56,186.96,176.69,162.37,142.46",\
 "206.64,204.82,203.02,199.63,193.03,182.76,168.44,148.53",\
 "214.51,212.7,210.89,207.5,200.9,190.63,176.31,156.41",\
 "224.1,222.29,220.48,217.09,210.5,200.23,185.91,166");
        }
        fall_constraint(template_39) {
 values("189.48,187.92,186.36,182.91,176.14,164.81,149.71,130.1",\
 "191.1,189.54,187.98,184.53,177.76,166.43,151.33,131.72",\
 "192.7,191.14,189.58,186.13,179.36,168.03,152.93,133.32",\
 "195.57,194.01,192.45,189.01,182.23,170.9,155.81,136.19",\
 "200.17,198.62,197.05,193.61,186.84,175.51,160.41,140.8",\
 "206.24,204.69,203.12,199.68,192.91,181.58,166.48,146.87",\
 "214.12,212.56,211,207.55,200.78,189.45,174.35,154.74",\
 "223.71,222.15,220.59,217.15,210.37,199.05,183.95,164.33");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_39) {
 values("-41.97,-39.97,-37.97,-34.22,-26.95,-15.58,0.25,22.34",\
 "-43.43,-41.43,-39.44,-35.69,-28.41,-17.05,-1.22,20.87",\
 "-44.88,-42.88,-40.89,-37.14,-29.86,-18.5,-2.67,19.42",\
 "-47.5,-45.5,-43.5,-39.75,-32.47,-21.11,-5.28,16.81",\
 "-51.67,-49.67,-47.68,-43.93,-36.65,-25.29,-9.46,12.63",\
 "-57.16,-55.16,-53.16,-49.41,-42.13,-30.77,-14.94,7.15",\
 "-64.25,-62.24,-60.25,-56.5,-49.22,-37.86,-22.03,0.06",\
 "-72.87,-70.87,-68.87,-65.13,-57.85,-46.49,-30.66,-8.57");
        }
        fall_constraint(template_39) {
 values("-8.1,-6.38,-4.65,-0.84,6.63,19.18,35.91,57.67",\
 "-9.56,-7.84,-6.12,-2.31,5.17,17.71,34.45,56.21",\
 "-11.01,-9.29,-7.57,-3.76,3.72,16.26,33,54.76",\
 "-13.63,-11.91,-10.18,-6.37,1.11,13.65,30.39,52.15",\
 "-17.8,-16.08,-14.36,-10.55,-3.07,9.47,26.21,47.97",\
 "-23.29,-21.57,-19.84,-16.03,-8.56,3.99,20.72,42.49",\
 "-30.37,-28.66,-26.93,-23.12,-15.64,-3.1,13.64,35.4",\
 "-39,-37.28,-35.55,-31.75,-24.27,-11.72,5.01,26.77");
        }
      }
    }
    pin("tp0_rsp_valid") {
      direction : output;
      capacitance : 0.1129;
      rise_capacitance : 0.112906;
      rise_capacitance_range (0.112906, 0.112906);
      fall_capacitance : 0.112906;
      fall_capacitance_range (0.112906, 0.112906);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_41) {
 values("477.37,497.52,628.56,777.85",\
 "483.19,503.33,634.37,783.67",\
 "487.58,507.73,638.77,788.07",\
 "493.35,513.5,644.54,793.84",\
 "500.81,520.96,652,801.29",\
 "509.89,530.03,661.07,810.37");
        }
        rise_transition(template_42) {
 values("8.87,17.4,27.37,48.19,91.17,178.04,352.41,701.44");
        }
        cell_fall(template_43) {
 values("475.85,484.93,507.48,592.46,705.39",\
 "481.67,490.75,513.3,598.28,711.21",\
 "486.07,495.14,517.7,602.68,715.61",\
 "491.84,500.91,523.47,608.45,721.38",\
 "499.29,508.37,530.93,615.91,728.84",\
 "508.37,517.45,540,624.98,737.91");
        }
        fall_transition(template_42) {
 values("9.11,15.22,22.43,37.16,67.64,129.86,255.33,507.17");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_41) {
 values("503.71,523.92,654.96,804.25",\
 "509.51,529.72,660.76,810.06",\
 "513.89,534.1,665.14,814.44",\
 "519.67,539.88,670.92,820.22",\
 "527.17,547.37,678.41,827.71",\
 "536.3,556.51,687.55,836.85");
        }
        rise_transition(template_42) {
 values("9.16,17.66,27.6,48.32,91.22,178.06,352.42,701.44");
        }
        cell_fall(template_43) {
 values("502.22,511.32,533.85,618.79,731.72",\
 "508.02,517.12,539.65,624.59,737.52",\
 "512.41,521.5,544.03,628.97,741.9",\
 "518.18,527.28,549.81,634.75,747.68",\
 "525.68,534.77,557.31,642.25,755.18",\
 "534.81,543.91,566.44,651.38,764.31");
        }
        fall_transition(template_42) {
 values("9.29,15.36,22.54,37.21,67.68,129.86,255.33,507.17");
        }
      }
    }
    bus("tp0_rsp_status") {
      bus_type : tp0_rsp_status;
      direction : output;
      capacitance : 0.0000;
    pin("tp0_rsp_status[1]") {
      direction : output;
      capacitance : 0.1295;
      rise_capacitance : 0.129504;
      rise_capacitance_range (0.129504, 0.129504);
      fall_capacitance : 0.129504;
      fall_capacitance_range (0.129504, 0.129504);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_3229) {
 values("468.09,488.15,619.4,769.11",\
 "473.91,493.97,625.22,774.93",\
 "478.31,498.37,629.62,779.32",\
 "484.08,504.14,635.39,785.09",\
 "491.53,511.6,642.85,792.55",\
 "500.61,520.67,651.92,801.63");
        }
        rise_transition(template_3227) {
 values("8.39,16.99,27.11,48.13,91.26,178.34,352.99,702.86");
        }
        cell_fall(template_3230) {
 values("469.37,478.4,501.09,586.29,699.44",\
 "475.18,484.22,506.91,592.11,705.25",\
 "479.58,488.62,511.31,596.5,709.65",\
 "485.35,494.39,517.08,602.27,715.42",\
 "492.81,501.85,524.54,609.73,722.88",\
 "501.89,510.92,533.61,618.81,731.95");
        }
        fall_transition(template_3479) {
 values("8.81,14.95,37.12,67.71,130.14,255.99,508.59");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_3229) {
 values("495.96,516.03,647.27,796.98",\
 "501.76,521.84,653.07,802.78",\
 "506.15,526.22,657.46,807.16",\
 "511.93,532,663.24,812.94",\
 "519.42,539.49,670.73,820.44",\
 "528.56,548.63,679.87,829.57");
        }
        rise_transition(template_3227) {
 values("8.51,17.07,27.16,48.15,91.27,178.35,352.99,702.86");
        }
        cell_fall(template_3230) {
 values("497.62,506.65,529.32,614.5,727.65",\
 "503.42,512.45,535.12,620.3,733.45",\
 "507.8,516.84,539.5,624.68,737.83",\
 "513.58,522.62,545.28,630.46,743.61",\
 "521.07,530.11,552.78,637.96,751.11",\
 "530.21,539.25,561.91,647.09,760.24");
        }
        fall_transition(template_3479) {
 values("8.97,15.08,37.21,67.8,130.23,256.07,508.67");
        }
      }
    }
    pin("tp0_rsp_status[0]") {
      direction : output;
      capacitance : 0.1068;
      rise_capacitance : 0.106806;
      rise_capacitance_range (0.106806, 0.106806);
      fall_capacitance : 0.106806;
      fall_capacitance_range (0.106806, 0.106806);
      max_transition : 320.00000;
      max_capacitance : 92.16000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_3480) {
 values("492.46,503.35,532.32,644.3,793.59",\
 "498.28,509.17,538.14,650.12,799.41",\
 "502.67,513.57,542.53,654.52,803.81",\
 "508.45,519.34,548.31,660.29,809.58",\
 "515.91,526.8,555.77,667.75,817.04",\
 "524.99,535.88,564.85,676.83,826.12");
        }
        rise_transition(template_3481) {
 values("12.37,20.36,29.78,49.78,92.1,178.36,352.5,701.41");
        }
        cell_fall(template_3482) {
 values("478.22,487.94,496.23,539.38,595.4,708.25",\
 "484.04,493.76,502.05,545.2,601.21,714.06",\
 "488.44,498.16,506.45,549.6,605.61,718.46",\
 "494.21,503.93,512.22,555.37,611.39,724.23",\
 "501.67,511.39,519.68,562.83,618.85,731.7",\
 "510.75,520.47,528.76,571.91,627.93,740.78");
        }
        fall_transition(template_3481) {
 values("11.92,17.67,24.56,38.65,68.43,129.8,255.38,506.95");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_3480) {
 values("521.29,532.22,561.19,673.17,822.46",\
 "527.09,538.02,567,678.97,828.26",\
 "531.48,542.4,571.38,683.36,832.64",\
 "537.26,548.18,577.16,689.14,838.43",\
 "544.75,555.68,584.66,696.64,845.92",\
 "553.89,564.82,593.8,705.78,855.06");
        }
        rise_transition(template_3481) {
 values("12.58,20.52,29.89,49.88,92.17,178.39,352.51,701.42");
        }
        cell_fall(template_3482) {
 values("506.21,515.97,524.27,567.44,623.47,736.28",\
 "512.01,521.77,530.07,573.25,629.27,742.08",\
 "516.4,526.15,534.46,577.63,633.66,746.47",\
 "522.18,531.93,540.24,583.41,639.44,752.25",\
 "529.67,539.43,547.74,590.91,646.94,759.75",\
 "538.81,548.57,556.87,600.05,656.07,768.89");
        }
        fall_transition(template_3481) {
 values("12.08,17.81,24.68,38.76,68.51,129.85,255.39,507.01");
        }
      }
    }
    }
  }
}
