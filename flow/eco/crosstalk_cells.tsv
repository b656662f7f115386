# Cells of the ECO's start resized where they stand for the crosstalk bound.
# Columns: instance, master at the start, new master, what it cures. The
# setup and hold figures are those of make eco-crosstalk on the ECO's layout
# without the crosstalk stage (commit 4fd24ba), timed on the bound's scaled
# extraction one size at a time on the worst path, each size kept only where
# it gained slack, until every endpoint had +10 ps in func and slices_off,
# and only where the row had room to the right; the glitch drivers take the
# smallest size that brings the screen's bump under 24% of VDD. The rows
# marked 'after the first cures' come from the same checks run again on the
# ECO with the rows above them and the first spacing of crosstalk_nets.tsv.
# The trials are those of flow/crosstalk/sizing (make eco-crosstalk-sizes).
hold27814	HB1xp67_ASAP7_75t_R	HB2xp67_ASAP7_75t_R	hold bound at FF, slices_off: u_ingress2.spare_data[54] at -0.3 ps
input1440	HB1xp67_ASAP7_75t_R	BUFx2_ASAP7_75t_R	setup bound at SS, func: path to u_ingress3.head_data[70], -52.0 ps before this size
_25399_	INVx2_ASAP7_75t_L	INVx3_ASAP7_75t_L	setup bound at SS, func: path to rtr_out_operand_a[63], -27.5 ps before this size
rebuffer22528	INVx4_ASAP7_75t_R	INVx5_ASAP7_75t_R	setup bound at SS, func: path to rtr_out_addr[5], -22.2 ps before this size
_34954_	INVx1_ASAP7_75t_R	INVx2_ASAP7_75t_R	setup bound at SS, func: path to u_dispatch_register6.req_operand_b[23], -20.5 ps before this size
_25443_	INVx4_ASAP7_75t_L	INVx8_ASAP7_75t_L	setup bound at SS, func: path to rtr_out_addr[8], -15.9 ps before this size
rebuffer22527	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	setup bound at SS, func: path to rtr_out_addr[5], -13.9 ps before this size
rebuffer22533	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	setup bound at SS, func: path to rtr_out_tile[3], -12.5 ps before this size
rebuffer6428	BUFx2_ASAP7_75t_R	BUFx3_ASAP7_75t_R	setup bound at SS, func: path to u_dispatch_register6.req_operand_a[63], -11.8 ps before this size
rebuffer21078	INVx4_ASAP7_75t_R	INVx5_ASAP7_75t_R	setup bound at SS, func: path to rtr_out_operand_a[22], -9.3 ps before this size
_25349_	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	setup bound at SS, func: path to rtr_out_operand_a[13], -9.0 ps before this size
_25353_	INVx3_ASAP7_75t_L	INVx4_ASAP7_75t_L	setup bound at SS, func: path to rtr_out_operand_a[17], -8.7 ps before this size
rebuffer15734	BUFx3_ASAP7_75t_R	BUFx4_ASAP7_75t_R	setup bound at SS, func: path to rtr_out_addr[8], -5.2 ps before this size
rebuffer21584	INVx3_ASAP7_75t_L	INVx4_ASAP7_75t_L	setup bound at SS, func: path to rtr_out_operand_a[28], -4.8 ps before this size
rebuffer12455	BUFx2_ASAP7_75t_L	BUFx3_ASAP7_75t_L	setup bound at SS, func: path to rtr_out_operand_a[3], -3.3 ps before this size
_25463_	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	setup bound at SS, func: path to rtr_out_addr[28], -0.2 ps before this size
rebuffer21053	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	setup bound at SS, func: path to rtr_out_operand_b[54], 0.0 ps before this size
_25358_	INVx3_ASAP7_75t_L	INVx4_ASAP7_75t_L	setup bound at SS, func: path to rtr_out_operand_a[22], 2.0 ps before this size
rebuffer11203	HB1xp67_ASAP7_75t_L	BUFx2_ASAP7_75t_L	setup bound at SS, func: path to u_dispatch_register6.req_operand_b[33], 3.8 ps before this size
rebuffer11126	HB1xp67_ASAP7_75t_SL	BUFx2_ASAP7_75t_SL	setup bound at SS, func: path to u_dispatch_register6.req_operand_b[28], 4.5 ps before this size
rebuffer21094	INVx4_ASAP7_75t_L	INVx5_ASAP7_75t_L	setup bound at SS, func: path to rtr_out_operand_a[33], 4.7 ps before this size
rebuffer21092	INVx3_ASAP7_75t_L	INVx4_ASAP7_75t_L	setup bound at SS, func: path to rtr_out_operand_a[32], 5.4 ps before this size
rebuffer22497	INVx3_ASAP7_75t_L	INVx4_ASAP7_75t_L	setup bound at SS, func: path to rtr_out_operand_b[5], 5.7 ps before this size
_25446_	INVx2_ASAP7_75t_L	INVx3_ASAP7_75t_L	setup bound at SS, func: path to rtr_out_addr[11], 6.6 ps before this size
_24907_	INVx2_ASAP7_75t_L	INVx3_ASAP7_75t_L	setup bound at SS, func: path to rtr_out_tag[6], 6.8 ps before this size
rebuffer22519	INVx3_ASAP7_75t_L	INVx4_ASAP7_75t_L	setup bound at SS, func: path to rtr_out_operand_a[17], 6.8 ps before this size
_25485_	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	setup bound at SS, func: path to rtr_out_addr[50], 7.1 ps before this size
rebuffer21536	INVx2_ASAP7_75t_L	INVx3_ASAP7_75t_L	setup bound at SS, func: path to u_slice7/u_reply.used[1]$_SDFF_PP0_/D, 7.9 ps before this size
rebuffer21066	INVx4_ASAP7_75t_L	INVx5_ASAP7_75t_L	setup bound at SS, func: path to rtr_out_operand_a[8], 8.0 ps before this size
_25357_	INVx2_ASAP7_75t_L	INVx3_ASAP7_75t_L	setup bound at SS, func: path to rtr_out_operand_a[21], 8.2 ps before this size
_25276_	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	setup bound at SS, func: path to rtr_out_operand_b[4], 8.3 ps before this size
rebuffer21417	INVx1_ASAP7_75t_L	INVx2_ASAP7_75t_L	setup bound at SS, func: path to u_dispatch_register6.req_operand_b[16], 8.8 ps before this size
rebuffer7142	HB1xp67_ASAP7_75t_L	BUFx2_ASAP7_75t_L	setup bound at SS, func: path to u_dispatch_register6.req_operand_a[29], 9.1 ps before this size
_25364_	INVx2_ASAP7_75t_L	INVx3_ASAP7_75t_L	setup bound at SS, func: path to rtr_out_operand_a[28], 9.5 ps before this size
load_slew19015	HB1xp67_ASAP7_75t_R	BUFx4_ASAP7_75t_R	glitch screen: net19012 at 49.1% of VDD
max_length19041	HB1xp67_ASAP7_75t_R	BUFx4_ASAP7_75t_R	glitch screen: net19038 at 45.2% of VDD
remap25661	AND3x1_ASAP7_75t_SL	AND3x4_ASAP7_75t_SL	glitch screen: _12683_ at 42.4% of VDD
rebuffer9003	HB1xp67_ASAP7_75t_SL	BUFx5_ASAP7_75t_SL	glitch screen: net9000 at 39.6% of VDD
_27816_	INVx1_ASAP7_75t_R	INVx5_ASAP7_75t_R	glitch screen: _12967_ at 37.0% of VDD
_27531_	AND3x1_ASAP7_75t_L	AND3x2_ASAP7_75t_L	glitch screen: _12682_ at 35.4% of VDD
_27526_	AND3x1_ASAP7_75t_L	AND3x2_ASAP7_75t_L	glitch screen: _12677_ at 35.3% of VDD
_25837_	INVx1_ASAP7_75t_L	INVx3_ASAP7_75t_L	glitch screen: _10954_ at 35.2% of VDD
rebuffer22272	HB1xp67_ASAP7_75t_R	BUFx2_ASAP7_75t_R	glitch screen: net22269 at 34.8% of VDD
rebuffer22303	INVx1_ASAP7_75t_R	INVx3_ASAP7_75t_R	glitch screen: net22300 at 33.6% of VDD
rebuffer2683	BUFx2_ASAP7_75t_SL	BUFx5_ASAP7_75t_SL	glitch screen: net2680 at 29.7% of VDD
_27808_	INVx1_ASAP7_75t_R	INVx3_ASAP7_75t_R	glitch screen: _12959_ at 29.0% of VDD
load_slew19012	BUFx2_ASAP7_75t_R	BUFx4_ASAP7_75t_R	glitch screen: net19009 at 28.9% of VDD
_27865_	AO221x1_ASAP7_75t_L	AO221x2_ASAP7_75t_L	glitch screen: _13016_ at 28.6% of VDD
remap25660	AND3x1_ASAP7_75t_SL	AND3x2_ASAP7_75t_SL	glitch screen: _12680_ at 28.1% of VDD
_27857_	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL	glitch screen: _13008_ at 27.4% of VDD
load_slew19017	BUFx2_ASAP7_75t_R	BUFx3_ASAP7_75t_R	glitch screen: net19014 at 26.5% of VDD
rebuffer8979	BUFx2_ASAP7_75t_L	BUFx3_ASAP7_75t_L	glitch screen: net8976 at 26.1% of VDD
_27515_	AND3x1_ASAP7_75t_SL	AND3x2_ASAP7_75t_SL	glitch screen: _12666_ at 26.0% of VDD
_25534_	INVx1_ASAP7_75t_R	INVx2_ASAP7_75t_R	glitch screen: _10643_ at 25.5% of VDD
rebuffer25606	BUFx6f_ASAP7_75t_SL	BUFx10_ASAP7_75t_SL	glitch screen: net25462 at 25.2% of VDD
_25300_	INVx3_ASAP7_75t_L	INVx4_ASAP7_75t_L	setup bound at SS, slices_off, after the first cures: path to rtr_out_operand_b[28], 2.3 ps before this size
rebuffer21126	INVx3_ASAP7_75t_L	INVx4_ASAP7_75t_L	setup bound at SS, slices_off, after the first cures: path to rtr_out_operand_a[63], 5.0 ps before this size
_25369_	INVx4_ASAP7_75t_L	INVx5_ASAP7_75t_L	setup bound at SS, slices_off, after the first cures: path to rtr_out_operand_a[33], 7.0 ps before this size
rebuffer3064	BUFx3_ASAP7_75t_L	BUFx4_ASAP7_75t_L	setup bound at SS, slices_off, after the first cures: path to rtr_out_addr[23], 8.2 ps before this size
rebuffer21471	INVx2_ASAP7_75t_R	INVx3_ASAP7_75t_R	setup bound at SS, slices_off, after the first cures: path to u_dispatch_register6.req_operand_b[40], 9.2 ps before this size
rebuffer8992	BUFx2_ASAP7_75t_L	BUFx5_ASAP7_75t_L	glitch screen after the first cures: net8989 at 29.9% of VDD
load_slew19009	BUFx2_ASAP7_75t_R	BUFx3_ASAP7_75t_R	glitch screen after the first cures: net19006 at 24.8% of VDD
rebuffer10214	BUFx2_ASAP7_75t_L	BUFx3_ASAP7_75t_L	glitch screen after the first cures: net10211 at 24.3% of VDD
rebuffer15145	HB1xp67_ASAP7_75t_SL	BUFx2_ASAP7_75t_SL	glitch screen after the first cures: net15142 at 24.1% of VDD
rebuffer22387	BUFx2_ASAP7_75t_SL	BUFx10_ASAP7_75t_SL	glitch screen after the first cures: net22384 at 30.8% of VDD, with its spacing tripled; a BUFx4 left it at 26.9% in a later trial
rebuffer22283	BUFx3_ASAP7_75t_R	BUFx5_ASAP7_75t_R	glitch screen after the first cures: net22280 at 27.7% of VDD, with its spacing tripled
rebuffer14737	BUFx5_ASAP7_75t_SL	BUFx8_ASAP7_75t_SL	glitch screen after the first cures: net14734 at 25.7% of VDD, with its spacing tripled
_27858_	AND2x2_ASAP7_75t_SL	AND2x6_ASAP7_75t_SL	glitch screen after the first cures: _13009_ at 32.2% of VDD, with its spacing tripled; an AND2x4 left it at 26.6% in a later trial
