# CORRECTED_MAX mapped onto the cell kinds of a spare cluster: gate, function, inputs in pin order, and the flop
# whose D the output takes over, if any. Inputs are q:FLOP (its QN), d:FLOP (the net on its D before the ECO),
# nor2(FLOP;FLOP) and or2(FLOP;FLOP) (the gate of that function on the two QNs), port:NAME (the port or a
# buffered copy of it) and new:GATE (the output of another gate here, or the QN of a new flop).
#
# Event-gated corrected field, inverted (cs_n = ~corrected_step)
cs_n0	INV	nor2(u_regs.event_valid;u_regs.event_status[0])
cs_n1	INV	nor2(u_regs.event_valid;u_regs.event_status[1])
cs_n2	INV	nor2(u_regs.event_valid;u_regs.event_status[2])
cs_n3	INV	nor2(u_regs.event_valid;u_regs.event_status[3])
cs_n5	INV	nor2(u_regs.event_valid;u_regs.event_status[5])
#
# Held maximum: the flops hold corrected_max, so QN is its complement
max0	FLOP	new:next0
max1	FLOP	new:next1
max2	FLOP	new:next2
max3	FLOP	new:next3
max4	FLOP	new:next4
max5	FLOP	new:next5
max_p0	INV	new:max0
max_p1	INV	new:max1
max_p2	INV	new:max2
max_p3	INV	new:max3
max_p4	INV	new:max4
max_p5	INV	new:max5
#
# Not greater: gt_n_i = ~(corrected_step[i:0] > corrected_max[i:0]), a ripple of majority gates
gt_n0	NAND2	nor2(u_regs.event_valid;u_regs.event_status[0]) new:max0
gt_a1	NAND2	new:cs_n1 new:max_p1
gt_b1	OAI21	new:cs_n1 new:max_p1 new:gt_n0
gt_n1	NAND2	new:gt_a1 new:gt_b1
gt_a2	NAND2	new:cs_n2 new:max_p2
gt_b2	OAI21	new:cs_n2 new:max_p2 new:gt_n1
gt_n2	NAND2	new:gt_a2 new:gt_b2
gt_a3	NAND2	new:cs_n3 new:max_p3
gt_b3	OAI21	new:cs_n3 new:max_p3 new:gt_n2
gt_n3	NAND2	new:gt_a3 new:gt_b3
gt_a4	NAND2	or2(u_regs.event_valid;u_regs.event_status[4]) new:max_p4
gt_b4	OAI21	or2(u_regs.event_valid;u_regs.event_status[4]) new:max_p4 new:gt_n3
gt_n4	NAND2	new:gt_a4 new:gt_b4
gt_a5	NAND2	new:cs_n5 new:max_p5
gt_b5	OAI21	new:cs_n5 new:max_p5 new:gt_n4
gt_n5	NAND2	new:gt_a5 new:gt_b5
#
# COUNTER_CLEAR: write_fire & write_strobe & write_data[0] & write_address == 0x0C, as clear = ~clr_x1 & ~clr_z
clr_a1	NOR2	q:u_regs.aw_held q:u_regs.w_held
clr_a2	NOR2	q:u_regs.write_strobe q:u_regs.write_data[0]
clr_a3	NOR2	q:u_regs.write_address[3] q:u_regs.write_address[2]
clr_b1	NAND2	q:u_regs.write_address[5] q:u_regs.write_address[4]
clr_b2	NAND2	q:u_regs.write_address[1] q:u_regs.write_address[0]
clr_y	NOR2	new:clr_b1 new:clr_b2
clr_x1	NAND2	new:clr_a1 new:clr_a2
clr_z	NAND2	new:clr_a3 new:clr_y
#
# Selects: take the event on a clear or a larger value, hold otherwise, 0 in register reset
take	OAI21	new:clr_x1 new:clr_z new:gt_n5
take_n	INV	new:take
sel_take_n	NAND2	port:s_axil_aresetn new:take
sel_hold_n	NAND2	port:s_axil_aresetn new:take_n
#
# Each select fans out to six next-state gates in several clusters, which a two-input spare gate cannot drive
# within the slew limit, so a spare buffer drives them
sel_take_b	BUF	new:sel_take_n
sel_hold_b	BUF	new:sel_hold_n
#
# Next state: next_i = (take & corrected_step[i]) | (~take & corrected_max[i]), in reset 0
next0	OAI22	new:sel_take_b new:cs_n0 new:sel_hold_b new:max0
next1	OAI22	new:sel_take_b new:cs_n1 new:sel_hold_b new:max1
next2	OAI22	new:sel_take_b new:cs_n2 new:sel_hold_b new:max2
next3	OAI22	new:sel_take_b new:cs_n3 new:sel_hold_b new:max3
next4	OAI22	new:sel_take_b or2(u_regs.event_valid;u_regs.event_status[4]) new:sel_hold_b new:max4
next5	OAI22	new:sel_take_b new:cs_n5 new:sel_hold_b new:max5
#
# Read decode of 0x38: ar_held & read_address == 0x0E
rd_a1	NOR2	q:u_regs.ar_held q:u_regs.read_address[3]
rd_a2	NOR2	q:u_regs.read_address[2] q:u_regs.read_address[1]
rd_p	NAND2	new:rd_a1 new:rd_a2
rd_r	NAND2	q:u_regs.read_address[5] q:u_regs.read_address[4]
rd_q	NOR2	new:rd_p new:rd_r
rd_sel_n	NAND2	new:rd_q q:u_regs.read_address[0]
rd_sel	INV	new:rd_sel_n
#
# Read data: the old next state of s_axil_rdata[i], which is 0 at 0x38, ORed with the selected bit
rd_n0	AOI21	new:rd_sel new:max_p0 d:u_regs.s_axil_rdata[0]
rd_n1	AOI21	new:rd_sel new:max_p1 d:u_regs.s_axil_rdata[1]
rd_n2	AOI21	new:rd_sel new:max_p2 d:u_regs.s_axil_rdata[2]
rd_n3	AOI21	new:rd_sel new:max_p3 d:u_regs.s_axil_rdata[3]
rd_n4	AOI21	new:rd_sel new:max_p4 d:u_regs.s_axil_rdata[4]
rd_n5	AOI21	new:rd_sel new:max_p5 d:u_regs.s_axil_rdata[5]
rd_d0	INV	new:rd_n0	u_regs.s_axil_rdata[0]
rd_d1	INV	new:rd_n1	u_regs.s_axil_rdata[1]
rd_d2	INV	new:rd_n2	u_regs.s_axil_rdata[2]
rd_d3	INV	new:rd_n3	u_regs.s_axil_rdata[3]
rd_d4	INV	new:rd_n4	u_regs.s_axil_rdata[4]
rd_d5	INV	new:rd_n5	u_regs.s_axil_rdata[5]
