# Trial change: STATUS bit 10 (result_stall) is set while result_valid is high and result_ready is low,
# and cleared by a write of CONTROL with bit 1 set or by the core reset. Not released.
# The flag's register and its next state sit by the result port, its read path by the register file.

# Flag register and next state, east
use spare_36_and2_0
use spare_36_nor2_0
use spare_36_oai21_0
use spare_36_inv_0
use spare_36_sdf_0
net eco_stall_event
net eco_stall_hold
net eco_stall_next_n
net eco_stall_next
net eco_stall_n
join spare_36_and2_0/A result_valid
join spare_36_and2_0/B net5375
join spare_36_and2_0/Y eco_stall_event
join spare_36_nor2_0/A eco_stall_n
join spare_36_nor2_0/B eco_clear_east
join spare_36_nor2_0/Y eco_stall_hold
join spare_36_oai21_0/A1 eco_stall_event
join spare_36_oai21_0/A2 eco_stall_hold
join spare_36_oai21_0/B net11170
join spare_36_oai21_0/Y eco_stall_next_n
join spare_36_inv_0/A eco_stall_next_n
join spare_36_inv_0/Y eco_stall_next
join spare_36_sdf_0/D eco_stall_next
join spare_36_sdf_0/CLK clknet_leaf_279_clk
join spare_36_sdf_0/QN eco_stall_n

# Error clear, west, and its repeaters eastward
use spare_23_inv_0
use spare_23_bufx4_0
use spare_27_bufx4_0
use spare_31_bufx4_0
net eco_clear
net eco_clear_west
net eco_clear_middle
net eco_clear_east
join spare_23_inv_0/A _027917_
join spare_23_inv_0/Y eco_clear
join spare_23_bufx4_0/A eco_clear
join spare_23_bufx4_0/Y eco_clear_west
join spare_27_bufx4_0/A eco_clear_west
join spare_27_bufx4_0/Y eco_clear_middle
join spare_31_bufx4_0/A eco_clear_middle
join spare_31_bufx4_0/Y eco_clear_east

# Flag repeaters westward
use spare_36_bufx4_0
use spare_31_buf_0
use spare_27_buf_0
net eco_stall_n_east
net eco_stall_n_middle
net eco_stall_n_west
join spare_36_bufx4_0/A eco_stall_n
join spare_36_bufx4_0/Y eco_stall_n_east
join spare_31_buf_0/A eco_stall_n_east
join spare_31_buf_0/Y eco_stall_n_middle
join spare_27_buf_0/A eco_stall_n_middle
join spare_27_buf_0/Y eco_stall_n_west

# Read path into STATUS bit 10, west
use spare_23_inv_1
use spare_23_ao22_0
net eco_stall_west
net eco_read_data_10
join spare_23_inv_1/A eco_stall_n_west
join spare_23_inv_1/Y eco_stall_west
join spare_23_ao22_0/A1 _045163_
join spare_23_ao22_0/A2 spare_23_hi
join spare_23_ao22_0/B1 _045141_
join spare_23_ao22_0/B2 eco_stall_west
join spare_23_ao22_0/Y eco_read_data_10
cut u_csr.csr_rdata[10]$_DFF_P_/D
join u_csr.csr_rdata[10]$_DFF_P_/D eco_read_data_10
