# ----------------------------------------------------------------------
# bus_small.def    Routed stations of the small bus plan case
# ----------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bus_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 30000 ) ;

PINS 15 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 300 ) + PLACED ( 50000 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 300 ) + PLACED ( 52000 0 ) N ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 300 ) + PLACED ( 54000 0 ) N ;
- ft_in_data[0] + NET ft_in_data[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 300 12 ) + PLACED ( 0 5500 ) N ;
- ft_in_valid + NET ft_in_valid + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 300 12 ) + PLACED ( 0 8200 ) N ;
- cpl_data[0] + NET cpl_data[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 300 12 ) + PLACED ( 0 10900 ) N ;
- cpl_valid + NET cpl_valid + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 300 12 ) + PLACED ( 0 13600 ) N ;
- cpl_ready + NET cpl_ready + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 300 12 ) + PLACED ( 0 16300 ) N ;
- ft_out_data[0] + NET ft_out_data[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -300 -12 ) ( 0 12 ) + PLACED ( 100000 5500 ) N ;
- ft_out_valid + NET ft_out_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -300 -12 ) ( 0 12 ) + PLACED ( 100000 8200 ) N ;
- gnt_valid + NET gnt_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -300 -12 ) ( 0 12 ) + PLACED ( 100000 10900 ) N ;
- gnt_ready + NET gnt_ready + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -300 -12 ) ( 0 12 ) + PLACED ( 100000 12000 ) N ;
- gnt_data[0] + NET gnt_data[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -300 -12 ) ( 0 12 ) + PLACED ( 100000 13600 ) N ;
END PINS

COMPONENTS 27 ;
- u_feedthrough.west_data_0_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 5000 5400 ) N ;
- ft_repeater BUFx2_ASAP7_75t_L + PLACED ( 50004 5400 ) N ;
- ft_out_data_0_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 90000 5400 ) N ;
- ft_out_inverter INVx1_ASAP7_75t_L + PLACED ( 95004 5400 ) N ;
- u_feedthrough.west_valid_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 5000 8100 ) N ;
- u_feedthrough.east_valid_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 90000 8100 ) N ;
- ft_valid_inverter INVx1_ASAP7_75t_L + PLACED ( 95004 8100 ) N ;
- u_cpl_ingest.in_cpl_0_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 4000 10800 ) N ;
- u_cpl_ingest.in_valid_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 4000 13500 ) N ;
- cpl_gate NAND2x1_ASAP7_75t_L + PLACED ( 8002 10800 ) N ;
- u_cpl_ingest.c1_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 10000 10800 ) N ;
- u_cpl_ingest.ready_q_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 4000 16200 ) N ;
- cpl_ready_inverter INVx1_ASAP7_75t_L + PLACED ( 2000 16200 ) N ;
- u_delay_filter.upd_average_0_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 30000 10800 ) N ;
- rate_west_0_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 50004 10800 ) N ;
- gnt_gate NAND2x1_ASAP7_75t_L + PLACED ( 88002 10800 ) N ;
- gnt_valid_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 90000 10800 ) N ;
- gnt_valid_inverter INVx1_ASAP7_75t_L + PLACED ( 95004 10800 ) N ;
- gnt_data_0_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 90000 13500 ) N ;
- gnt_data_inverter INVx1_ASAP7_75t_L + PLACED ( 95004 13500 ) N ;
- u_pacer.wb_id_0_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 85002 18900 ) N ;
- u_writeback_station.stage_0_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 60000 18900 ) N ;
- u_writeback_station.stage_1_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 40000 18900 ) N ;
- u_cpl_ingest.wb_arrival_0_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 20000 18900 ) N ;
- u_cpl_ingest.wb_entry_0_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 10000 18900 ) N ;
- u_cpl_ingest.wb_entry_1_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 10000 21600 ) N ;
- tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 1000 21600 ) N ;
END COMPONENTS

NETS 33 ;
- clk ( PIN clk ) ( u_feedthrough.west_data_0_reg CLK ) ( ft_out_data_0_reg CLK ) ( u_feedthrough.west_valid_reg CLK )
  ( u_feedthrough.east_valid_reg CLK ) ( u_cpl_ingest.in_cpl_0_reg CLK ) ( u_cpl_ingest.in_valid_reg CLK )
  ( u_cpl_ingest.c1_reg CLK ) ( u_cpl_ingest.ready_q_reg CLK ) ( u_delay_filter.upd_average_0_reg CLK )
  ( rate_west_0_reg CLK ) ( gnt_valid_reg CLK ) ( gnt_data_0_reg CLK ) ( u_pacer.wb_id_0_reg CLK )
  ( u_writeback_station.stage_0_reg CLK ) ( u_writeback_station.stage_1_reg CLK )
  ( u_cpl_ingest.wb_arrival_0_reg CLK ) ( u_cpl_ingest.wb_entry_0_reg CLK ) ( u_cpl_ingest.wb_entry_1_reg CLK ) ;
- scan_en ( PIN scan_en ) ;
- test_mode ( PIN test_mode ) ;
- ft_in_data[0] ( PIN ft_in_data[0] ) ( u_feedthrough.west_data_0_reg D ) + ROUTED M4 ( 0 5500 ) ( 5000 * ) ;
- ft_west_q ( u_feedthrough.west_data_0_reg QN ) ( ft_repeater A ) + ROUTED M6 ( 5500 5500 ) ( 50000 * ) ;
- ft_repeated ( ft_repeater Y ) ( ft_out_data_0_reg D ) + ROUTED M6 ( 50000 5500 ) ( 90000 * ) ;
- ft_east_q ( ft_out_data_0_reg QN ) ( ft_out_inverter A ) + ROUTED M2 ( 90500 5500 ) ( 95000 * ) ;
- ft_out_data[0] ( ft_out_inverter Y ) ( PIN ft_out_data[0] ) + ROUTED M4 ( 95000 5500 ) ( 100000 * ) ;
- ft_in_valid ( PIN ft_in_valid ) ( u_feedthrough.west_valid_reg D ) + ROUTED M4 ( 0 8200 ) ( 5000 * ) ;
- ft_west_valid ( u_feedthrough.west_valid_reg QN ) ( u_feedthrough.east_valid_reg D ) + ROUTED M6 ( 5500 8200 ) ( 90000 * ) ;
- ft_east_valid ( u_feedthrough.east_valid_reg QN ) ( ft_valid_inverter A ) + ROUTED M2 ( 90500 8200 ) ( 95000 * ) ;
- ft_out_valid ( ft_valid_inverter Y ) ( PIN ft_out_valid ) + ROUTED M4 ( 95000 8200 ) ( 100000 * ) ;
- cpl_data[0] ( PIN cpl_data[0] ) ( u_cpl_ingest.in_cpl_0_reg D ) + ROUTED M4 ( 0 10900 ) ( 4000 * ) ;
- cpl_valid ( PIN cpl_valid ) ( u_cpl_ingest.in_valid_reg D ) + ROUTED M4 ( 0 13600 ) ( 4000 * ) ;
- cpl_in_q ( u_cpl_ingest.in_cpl_0_reg QN ) ( cpl_gate A ) + ROUTED M2 ( 4500 10900 ) ( 8000 * ) ;
- cpl_valid_q ( u_cpl_ingest.in_valid_reg QN ) ( cpl_gate B ) + ROUTED M3 ( 4500 13600 ) ( * 10900 ) ;
- cpl_gated ( cpl_gate Y ) ( u_cpl_ingest.c1_reg D ) + ROUTED M2 ( 8000 10900 ) ( 10000 * ) ;
- cpl_c1_q ( u_cpl_ingest.c1_reg QN ) ( u_delay_filter.upd_average_0_reg D ) ( u_cpl_ingest.ready_q_reg D ) + ROUTED M2 ( 10500 10900 ) ( 30000 * ) ;
- cpl_ready_q ( u_cpl_ingest.ready_q_reg QN ) ( cpl_ready_inverter A ) + ROUTED M2 ( 4500 16300 ) ( 2000 * ) ;
- cpl_ready ( cpl_ready_inverter Y ) ( PIN cpl_ready ) + ROUTED M4 ( 2000 16300 ) ( 0 * ) ;
- average_q ( u_delay_filter.upd_average_0_reg QN ) ( rate_west_0_reg D ) + ROUTED M4 ( 30500 10900 ) ( 50000 * ) ;
- rate_q ( rate_west_0_reg QN ) ( gnt_gate A ) ( gnt_data_0_reg D ) + ROUTED M4 ( 50500 10900 ) ( 90000 * ) ;
- gnt_ready ( PIN gnt_ready ) ( gnt_gate B ) + ROUTED M4 ( 100000 12000 ) ( 88000 * ) ;
- gnt_gated ( gnt_gate Y ) ( gnt_valid_reg D ) + ROUTED M2 ( 88000 10900 ) ( 90000 * ) ;
- gnt_valid_q ( gnt_valid_reg QN ) ( gnt_valid_inverter A ) + ROUTED M2 ( 90500 10900 ) ( 95000 * ) ;
- gnt_valid ( gnt_valid_inverter Y ) ( PIN gnt_valid ) + ROUTED M4 ( 95000 10900 ) ( 100000 * ) ;
- gnt_data_q ( gnt_data_0_reg QN ) ( gnt_data_inverter A ) ( u_pacer.wb_id_0_reg D ) + ROUTED M2 ( 90500 13600 ) ( 95000 * ) ;
- gnt_data[0] ( gnt_data_inverter Y ) ( PIN gnt_data[0] ) + ROUTED M4 ( 95000 13600 ) ( 100000 * ) ;
- wb_pacer_q ( u_pacer.wb_id_0_reg QN ) ( u_writeback_station.stage_0_reg D ) + ROUTED M4 ( 85000 19000 ) ( 60000 * ) ;
- wb_first_q ( u_writeback_station.stage_0_reg QN ) ( u_writeback_station.stage_1_reg D ) + ROUTED M4 ( 60000 19000 ) ( 40000 * ) ;
- wb_second_q ( u_writeback_station.stage_1_reg QN ) ( u_cpl_ingest.wb_arrival_0_reg D ) + ROUTED M4 ( 40000 19000 ) ( 20000 * ) ;
- wb_third_q ( u_cpl_ingest.wb_arrival_0_reg QN ) ( u_cpl_ingest.wb_entry_0_reg D ) ( u_cpl_ingest.wb_entry_1_reg D ) + ROUTED M2 ( 20000 19000 ) ( 10000 * ) ;
END NETS
END DESIGN
