# Written by eco/transplant.py: the cells that the ECO removed, its new registers and
# the buffers of its new clock leaves.
[frozen]
except = [
  "_23201_",
  "_23204_",
  "_23219_",
  "_23220_",
  "_23227_",
  "_23399_",
  "_23400_",
  "_35043_",
  "_35045_",
  "_35046_",
  "_35051_",
  "_35052_",
  "_35053_",
  "_35054_",
  "_35055_",
  "_35056_",
  "_35057_",
  "_35058_",
  "_35059_",
  "_35060_",
  "_35061_",
  "_35062_",
  "_35063_",
  "_35064_",
  "_35065_",
  "_35066_",
  "_35070_",
  "_35071_",
  "_35072_",
  "_35073_",
  "_35074_",
  "_35075_",
  "_35076_",
  "_35078_",
  "_35080_",
  "_35082_",
  "_35086_",
  "_35088_",
  "_35089_",
  "_35090_",
  "_35091_",
  "_35095_",
  "_35097_",
  "_35098_",
  "_35100_",
  "_35101_",
  "_35102_",
  "_35103_",
  "_35104_",
  "_35105_",
  "_35107_",
  "_35108_",
  "_35109_",
  "_35111_",
  "_35113_",
  "_35114_",
  "_35115_",
  "_35116_",
  "_35117_",
  "_35118_",
  "_35119_",
  "_35120_",
  "_35121_",
  "_35122_",
  "_35123_",
  "_35124_",
  "_35125_",
  "_35126_",
  "_35127_",
  "_35128_",
  "_35129_",
  "_35130_",
  "_35131_",
  "_35132_",
  "_35133_",
  "_35134_",
  "_35135_",
  "_35136_",
  "_35137_",
  "_35138_",
  "_35139_",
  "_35140_",
  "_36108_",
  "_36111_",
  "_36113_",
  "_36114_",
  "_36115_",
  "_36116_",
  "_36117_",
  "_37487_",
  "_37488_",
  "_37489_",
  "_37490_",
  "_37491_",
  "_37492_",
  "_38509_",
  "_38733_",
  "_38777_",
  "_38778_",
  "_38779_",
  "_38780_",
  "_38781_",
  "_38782_",
  "_38783_",
  "_38784_",
  "_38786_",
  "_38787_",
  "_38788_",
  "_38789_",
  "_38790_",
  "_38791_",
  "_40223_",
  "_40224_",
  "_40225_",
  "_40226_",
  "_40227_",
  "_40228_",
  "_40229_",
  "_40230_",
  "_40231_",
  "_40232_",
  "_40233_",
  "_40234_",
  "_40235_",
  "_40312_",
  "_40313_",
  "_40320_",
  "_40322_",
  "_40323_",
  "_40324_",
  "_40325_",
  "_40326_",
  "_40327_",
  "_40328_",
  "_40329_",
  "_40330_",
  "_40472_",
  "_40473_",
  "_40474_",
  "_40476_",
  "_40477_",
  "_40478_",
  "_40479_",
  "_40480_",
  "_40481_",
  "_40579_",
  "_40580_",
  "_40582_",
  "_40583_",
  "_40584_",
  "_40585_",
  "_40586_",
  "_40587_",
  "_40588_",
  "_40676_",
  "_40677_",
  "clock_leaf_eco_1",
  "clock_leaf_eco_2",
  "clock_leaf_eco_3",
  "clock_leaf_eco_4",
  "clock_leaf_eco_5",
  "clock_leaf_eco_6",
  "clock_stage_eco_1",
  "clock_stage_eco_2",
  "clock_stage_eco_3",
  "clock_stage_eco_4",
  "clock_stage_eco_5",
  "clock_stage_eco_6",
  "fanout19",
  "fanout20",
  "max_length132",
  "max_length480",
  "rebuffer6377",
  "rebuffer6379",
  "rebuffer6380",
  "rebuffer6383",
  "rebuffer9016",
  "rebuffer9017",
  "rebuffer9018",
  "rebuffer9020",
  "rebuffer9021",
  "rebuffer9022",
  "rebuffer9026",
  "rebuffer9034",
  "rebuffer9040",
  "rebuffer9041",
  "u_core.u_link.idle_beats_q[0]$_DFFE_PN0P_",
  "u_core.u_link.idle_beats_q[1]$_DFFE_PN0P_",
  "u_core.u_link.idle_beats_q[2]$_DFFE_PN0P_",
  "u_core.u_link.last_beat_out_q$_DFFE_PN0P_",
  "u_core.u_link.last_beat_q$_DFFE_PN0P_",
  "u_core.u_mbist.hold_delayed[0]$_DFF_PN0_",
  "u_core.u_mbist.hold_delayed[1]$_DFF_PN0_",
  "u_core.u_regs.bist_refusals[0]$_DFFE_PN0P_",
  "u_core.u_regs.bist_refusals[10]$_DFFE_PN0P_",
  "u_core.u_regs.bist_refusals[11]$_DFFE_PN0P_",
  "u_core.u_regs.bist_refusals[12]$_DFFE_PN0P_",
  "u_core.u_regs.bist_refusals[13]$_DFFE_PN0P_",
  "u_core.u_regs.bist_refusals[14]$_DFFE_PN0P_",
  "u_core.u_regs.bist_refusals[15]$_DFFE_PN0P_",
  "u_core.u_regs.bist_refusals[1]$_DFFE_PN0P_",
  "u_core.u_regs.bist_refusals[2]$_DFFE_PN0P_",
  "u_core.u_regs.bist_refusals[3]$_DFFE_PN0P_",
  "u_core.u_regs.bist_refusals[4]$_DFFE_PN0P_",
  "u_core.u_regs.bist_refusals[5]$_DFFE_PN0P_",
  "u_core.u_regs.bist_refusals[6]$_DFFE_PN0P_",
  "u_core.u_regs.bist_refusals[7]$_DFFE_PN0P_",
  "u_core.u_regs.bist_refusals[8]$_DFFE_PN0P_",
  "u_core.u_regs.bist_refusals[9]$_DFFE_PN0P_",
  "wire464",
  "wire479",
  "wire5458",
  "wire5459",
]
reason = "cells of the replaced cones, which the ECO removes, and the new registers and clock leaf buffers that it adds"
