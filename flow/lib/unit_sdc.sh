# constraints for one unit synthesized alone: the level's clock, and a quarter period on each side of a port
unit=$1
case $unit in
  jdec_axil_regs) clocks="ctrl_clk:ctrl_clk:17.39" ;;
  jdec_ctrl_bridge) clocks="core_clk:core_clk:8.695 ctrl_clk:ctrl_clk:17.39" ;;
  jdec_marker_scanner|jdec_dispatcher|jdec_reassembly) clocks="core_clk:core_clk:8.695" ;;
  *) clocks="core_clk:clk:8.695" ;;
esac
for entry in $clocks; do
  name=${entry%%:*}; rest=${entry#*:}; port=${rest%%:*}; period=${rest#*:}
  echo "create_clock -name $name -period $period [get_ports $port]"
done
first=${clocks%%:*}
half=2.174
[ "$first" = ctrl_clk ] && half=4.348
cat <<END
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_clock_transition 0.15 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]
set_input_delay -clock $first -max $half [all_inputs -no_clocks]
set_input_delay -clock $first -min 0.3 [all_inputs -no_clocks]
set_output_delay -clock $first -max $half [all_outputs]
set_output_delay -clock $first -min 0.3 [all_outputs]
END
[ "$unit" = jdec_huff_decoder ] && echo "set_case_analysis 0 [get_ports scan_en]"
exit 0
