index_reversed	rtl/iba_pkg.sv	(a_index < b_index)	(a_index > b_index)
heap_index_lost	rtl/iba_heap_step.sv	VF_BITS'(b[ORDER_LSB-1:0])	VF_BITS'(a[ORDER_LSB-1:0])
select_index_lost	rtl/iba_select.sv	VF_BITS'(head_vf[l])	VF_BITS'(head_vf[r])
