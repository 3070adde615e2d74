// Delay command broadcast with an extra register stage before u_partition3's delay_load
module echo_canceller (core_clk, core_rst_n, command_load, command_value);
 input core_clk;
 input core_rst_n;
 input command_load;
 input [1:0] command_value;
 wire \u_estimator.u_tracker.delay_load ;
 wire \u_estimator.u_tracker.delay_value[0] ;
 wire \u_estimator.u_tracker.delay_value[1] ;
 wire \u_estimator.u_tracker.delay_value_inverted[1] ;
 wire \u_slot_timer.partition_delay_load[0] ;
 wire \u_slot_timer.partition_delay_load[1] ;
 wire \u_slot_timer.partition_delay_load[2] ;
 wire \u_slot_timer.partition_delay_load[3] ;
 wire \u_slot_timer.extra_load ;
 wire \u_slot_timer.delay_hold[0] ;
 wire \u_slot_timer.delay_hold[1] ;
 wire buffered_load;

 sg13g2_dfrbpq_1 \u_estimator.u_tracker.delay_load$_DFF_PP0_  (.CLK(core_clk), .D(command_load), .RESET_B(core_rst_n),
    .Q(\u_estimator.u_tracker.delay_load ));
 sg13g2_dfrbpq_1 \u_estimator.u_tracker.delay_value[0]$_DFF_PP0_  (.CLK(core_clk), .D(command_value[0]), .RESET_B(core_rst_n),
    .Q(\u_estimator.u_tracker.delay_value[0] ));
 sg13g2_dfrbpq_1 \u_estimator.u_tracker.delay_value[1]$_DFF_PP1_  (.CLK(core_clk), .D(command_value[1]), .RESET_B(core_rst_n),
    .Q(\u_estimator.u_tracker.delay_value_inverted[1] ));
 sg13g2_inv_1 inverter (.A(\u_estimator.u_tracker.delay_value_inverted[1] ), .Y(\u_estimator.u_tracker.delay_value[1] ));
 sg13g2_buf_1 buffer (.A(\u_estimator.u_tracker.delay_load ), .X(buffered_load));

 sg13g2_dfrbpq_1 \u_slot_timer.partition_delay_load[0]$_DFF_PP0_  (.CLK(core_clk), .D(buffered_load), .RESET_B(core_rst_n),
    .Q(\u_slot_timer.partition_delay_load[0] ));
 sg13g2_dfrbpq_1 \u_slot_timer.partition_delay_load[1]$_DFF_PP0_  (.CLK(core_clk), .D(buffered_load), .RESET_B(core_rst_n),
    .Q(\u_slot_timer.partition_delay_load[1] ));
 sg13g2_dfrbpq_1 \u_slot_timer.partition_delay_load[2]$_DFF_PP0_  (.CLK(core_clk), .D(buffered_load), .RESET_B(core_rst_n),
    .Q(\u_slot_timer.partition_delay_load[2] ));
 sg13g2_dfrbpq_1 \u_slot_timer.extra_load$_DFF_PP0_  (.CLK(core_clk), .D(buffered_load), .RESET_B(core_rst_n),
    .Q(\u_slot_timer.extra_load ));
 sg13g2_dfrbpq_1 \u_slot_timer.partition_delay_load[3]$_DFF_PP0_  (.CLK(core_clk), .D(\u_slot_timer.extra_load ),
    .RESET_B(core_rst_n), .Q(\u_slot_timer.partition_delay_load[3] ));
 sg13g2_dfrbpq_1 \u_slot_timer.delay_hold[0]$_DFF_PP0_  (.CLK(core_clk), .D(\u_estimator.u_tracker.delay_value[0] ),
    .RESET_B(core_rst_n), .Q(\u_slot_timer.delay_hold[0] ));
 sg13g2_dfrbpq_1 \u_slot_timer.delay_hold[1]$_DFF_PP0_  (.CLK(core_clk), .D(\u_estimator.u_tracker.delay_value[1] ),
    .RESET_B(core_rst_n), .Q(\u_slot_timer.delay_hold[1] ));

 carrier_canceller u_partition0 (.delay_load(\u_slot_timer.partition_delay_load[0] ),
    .delay_value({\u_slot_timer.delay_hold[1] , \u_slot_timer.delay_hold[0] }));
 carrier_canceller u_partition1 (.delay_load(\u_slot_timer.partition_delay_load[1] ),
    .delay_value({\u_slot_timer.delay_hold[1] , \u_slot_timer.delay_hold[0] }));
 carrier_canceller u_partition2 (.delay_load(\u_slot_timer.partition_delay_load[2] ),
    .delay_value({\u_slot_timer.delay_hold[1] , \u_slot_timer.delay_hold[0] }));
 carrier_canceller u_partition3 (.delay_load(\u_slot_timer.partition_delay_load[3] ),
    .delay_value({\u_slot_timer.delay_hold[1] , \u_slot_timer.delay_hold[0] }));
endmodule
