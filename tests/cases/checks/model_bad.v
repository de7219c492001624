// Small block for the model check's bad case: a clock buffer, four flops and their ports
module model_bad (clk_core, data_in, data_bus, data_out, bus_out);
  input clk_core;
  input data_in;
  input [1:0] data_bus;
  output data_out;
  output bus_out;

  wire clock_leaf;
  wire data_buffered;
  wire bus_buffered;
  wire bus_inverted;
  wire first_qn;
  wire second_qn;
  wire third_qn;
  wire fourth_qn;

  BUFx4_ASAP7_75t_R clock_buffer (.A(clk_core), .Y(clock_leaf));
  BUFx2_ASAP7_75t_R input_buffer (.A(data_in), .Y(data_buffered));
  BUFx2_ASAP7_75t_R bus_buffer (.A(data_bus[0]), .Y(bus_buffered));
  INVx1_ASAP7_75t_R bus_inverter (.A(data_bus[1]), .Y(bus_inverted));
  DFFHQNx1_ASAP7_75t_R first_reg (.CLK(clock_leaf), .D(data_buffered), .QN(first_qn));
  DFFHQNx1_ASAP7_75t_R second_reg (.CLK(clock_leaf), .D(first_qn), .QN(second_qn));
  DFFHQNx1_ASAP7_75t_R third_reg (.CLK(clock_leaf), .D(bus_buffered), .QN(third_qn));
  DFFHQNx1_ASAP7_75t_R fourth_reg (.CLK(clock_leaf), .D(bus_inverted), .QN(fourth_qn));
  INVx1_ASAP7_75t_R output_inverter (.A(second_qn), .Y(data_out));
  BUFx2_ASAP7_75t_R output_buffer (.A(third_qn), .Y(bus_out));
endmodule
