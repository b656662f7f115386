# Glitch nets of the crosstalk bound that are routed again at a wider spacing.
# Columns: net, spacing as a multiple of each layer's own, the layers that keep
# it, the bump that it cures. The first bump and driver are those of make
# eco-crosstalk on the ECO's layout without the crosstalk stage (commit
# 4fd24ba). The spacing is kept on M4 to M7, where the nets' long runs lie; on
# all layers, M1 to M7, for the nets that stayed over the limit with it there
# (the second bump, from the same screen on the ECO with the other cures).
net21534	2	M4:M7	48.2% of VDD, driven by rebuffer21537/Y (INVx3_ASAP7_75t_R)
net21533	2	M1:M7	46.4% of VDD, driven by rebuffer21536/Y (INVx2_ASAP7_75t_L); 36.8% with the sizes and three times the spacing on M4 to M7
_12953_	2	M1:M7	40.9% of VDD, driven by _27802_/Y (AND2x2_ASAP7_75t_SL); 28.1% with the sizes and three times the spacing on M4 to M7
net19004	2	M4:M7	40.4% of VDD, driven by load_slew19007/Y (BUFx2_ASAP7_75t_R)
net22384	2	M4:M7	38.4% of VDD, driven by rebuffer22387/Y (BUFx2_ASAP7_75t_SL)
net20909	2	M4:M7	37.3% of VDD, driven by load_slew20912/Y (BUFx6f_ASAP7_75t_R)
net19006	2	M1:M7	36.8% of VDD, driven by load_slew19009/Y (BUFx2_ASAP7_75t_R); 36.7% with the sizes and three times the spacing on M4 to M7
net22280	2	M1:M7	35.7% of VDD, driven by rebuffer22283/Y (BUFx3_ASAP7_75t_R); 27.7% with the sizes and twice the spacing on M4 to M7
net14734	2	M4:M7	35.5% of VDD, driven by rebuffer14737/Y (BUFx5_ASAP7_75t_SL)
_12682_	2	M1:M7	35.4% of VDD, driven by _27531_/Y (AND3x1_ASAP7_75t_L); 28.1% with the sizes and three times the spacing on M4 to M7
_12677_	2	M4:M7	35.3% of VDD, driven by _27526_/Y (AND3x1_ASAP7_75t_L)
net21536	2	M1:M7	34.1% of VDD, driven by rebuffer21539/Y (INVx3_ASAP7_75t_R); 34.3% with the sizes and three times the spacing on M4 to M7
net19011	2	M1:M7	34.0% of VDD, driven by load_slew19014/Y (BUFx2_ASAP7_75t_R); 27.4% with the sizes and three times the spacing on M4 to M7
net20592	2	M4:M7	33.3% of VDD, driven by load_slew20595/Y (BUFx4_ASAP7_75t_R)
_13009_	2	M4:M7	32.3% of VDD, driven by _27858_/Y (AND2x2_ASAP7_75t_SL)
_13027_	2	M4:M7	31.9% of VDD, driven by _27876_/Y (AO221x2_ASAP7_75t_L)
net11975	2	M4:M7	31.8% of VDD, driven by rebuffer11978/Y (BUFx2_ASAP7_75t_L)
net8977	2	M4:M7	31.5% of VDD, driven by rebuffer8980/Y (BUFx4_ASAP7_75t_R)
net21543	2	M1:M7	31.0% of VDD, driven by rebuffer21546/Y (INVx2_ASAP7_75t_R); 25.0% with the sizes and twice the spacing on M4 to M7
_12943_	2	M4:M7	30.6% of VDD, driven by remap25630/Y (AND2x2_ASAP7_75t_SL)
_13039_	2	M4:M7	30.6% of VDD, driven by _27888_/Y (AO221x2_ASAP7_75t_L)
net20934	2	M1:M7	30.1% of VDD, driven by load_slew20937/Y (BUFx8_ASAP7_75t_R); 25.1% with the sizes and three times the spacing on M4 to M7
_12655_	2	M4:M7	30.0% of VDD, driven by _27504_/Y (OAI21x1_ASAP7_75t_L)
_12980_	2	M1:M7	29.9% of VDD, driven by _27829_/Y (AO221x2_ASAP7_75t_L); 25.5% with the sizes and twice the spacing on M4 to M7
net18838	2	M4:M7	29.8% of VDD, driven by rebuffer18841/Y (BUFx3_ASAP7_75t_R)
net10196	2	M4:M7	29.7% of VDD, driven by rebuffer10199/Y (BUFx3_ASAP7_75t_R)
_12641_	2	M4:M7	29.7% of VDD, driven by _27490_/Y (INVx1_ASAP7_75t_L)
net25465	2	M4:M7	29.2% of VDD, driven by rebuffer25609/Y (BUFx6f_ASAP7_75t_SL)
net21538	2	M4:M7	28.9% of VDD, driven by rebuffer21541/Y (INVx2_ASAP7_75t_L)
net8997	2	M1:M7	28.6% of VDD, driven by rebuffer9000/Y (BUFx3_ASAP7_75t_L); 26.6% with the sizes and three times the spacing on M4 to M7
net20905	2	M4:M7	28.3% of VDD, driven by load_slew20908/Y (BUFx4_ASAP7_75t_R)
_12680_	2	M1:M7	28.1% of VDD, driven by remap25660/Y (AND3x1_ASAP7_75t_SL); 26.5% on the ECO with the other cures
scan_en_tree_0_223	2	M4:M7	27.9% of VDD, driven by scan_en_buffer_0_223/Y (BUFx4_ASAP7_75t_R)
_12687_	2	M4:M7	27.5% of VDD, driven by _27536_/Y (AOI21x1_ASAP7_75t_L)
net8976	2	M4:M7	26.1% of VDD, driven by rebuffer8979/Y (BUFx2_ASAP7_75t_L)
net25462	2	M4:M7	25.2% of VDD, driven by rebuffer25606/Y (BUFx6f_ASAP7_75t_SL)
_10953_	2	M4:M7	24.5% of VDD, driven by _25836_/Y (AO221x2_ASAP7_75t_SL)
net10211	2	M4:M7	24.3% of VDD, driven by rebuffer10214/Y (BUFx2_ASAP7_75t_L)
net10209	2	M4:M7	18.5% of VDD, driven by rebuffer10212/Y (BUFx2_ASAP7_75t_R)
_13031_	2	M4:M7	16.6% of VDD, driven by _27880_/Y (AO221x2_ASAP7_75t_L)
net8989	2	M4:M7	14.4% of VDD, driven by rebuffer8992/Y (BUFx2_ASAP7_75t_L)
net8968	2	M1:M7	14.2% of VDD, driven by rebuffer8971/Y (BUFx6f_ASAP7_75t_R); 25.2% on the ECO with the other cures
