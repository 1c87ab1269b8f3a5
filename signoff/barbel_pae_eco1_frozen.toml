# written by scripts/eco_frozen.py from the ECO session's list of edits; do not edit
[frozen]
start = "build/flow/results/eco_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO removes 288 registers that the patched RTL no longer has and 972 gates, clock buffers and diodes left without loads; it adds 451 cells and takes out 388 fill cells where new cells stand, which the comparison does not count"
except = [
  "u_acq_control.ref_delay[0][0]$_DFF_PP0_",
  "u_acq_control.ref_delay[0][10]$_DFF_PP0_",
  "u_acq_control.ref_delay[0][11]$_DFF_PP0_",
  "u_acq_control.ref_delay[0][12]$_DFF_PP0_",
  "u_acq_control.ref_delay[0][13]$_DFF_PP0_",
  "u_acq_control.ref_delay[0][14]$_DFF_PP0_",
  "u_acq_control.ref_delay[0][15]$_DFF_PP0_",
  "u_acq_control.ref_delay[0][16]$_DFF_PP0_",
  "u_acq_control.ref_delay[0][17]$_DFF_PP0_",
  "u_acq_control.ref_delay[0][18]$_DFF_PP0_",
  "u_acq_control.ref_delay[0][19]$_DFF_PP0_",
  "u_acq_control.ref_delay[0][1]$_DFF_PP0_",
  "u_acq_control.ref_delay[0][20]$_DFF_PP0_",
  "u_acq_control.ref_delay[0][21]$_DFF_PP0_",
  "u_acq_control.ref_delay[0][22]$_DFF_PP0_",
  "u_acq_control.ref_delay[0][23]$_DFF_PP0_",
  "u_acq_control.ref_delay[0][24]$_DFF_PP0_",
  "u_acq_control.ref_delay[0][25]$_DFF_PP0_",
  "u_acq_control.ref_delay[0][26]$_DFF_PP0_",
  "u_acq_control.ref_delay[0][27]$_DFF_PP0_",
  "u_acq_control.ref_delay[0][28]$_DFF_PP0_",
  "u_acq_control.ref_delay[0][29]$_DFF_PP0_",
  "u_acq_control.ref_delay[0][2]$_DFF_PP0_",
  "u_acq_control.ref_delay[0][30]$_DFF_PP0_",
  "u_acq_control.ref_delay[0][31]$_DFF_PP0_",
  "u_acq_control.ref_delay[0][3]$_DFF_PP0_",
  "u_acq_control.ref_delay[0][4]$_DFF_PP0_",
  "u_acq_control.ref_delay[0][5]$_DFF_PP0_",
  "u_acq_control.ref_delay[0][6]$_DFF_PP0_",
  "u_acq_control.ref_delay[0][7]$_DFF_PP0_",
  "u_acq_control.ref_delay[0][8]$_DFF_PP0_",
  "u_acq_control.ref_delay[0][9]$_DFF_PP0_",
  "u_acq_control.ref_delay[1][0]$_DFF_PP0_",
  "u_acq_control.ref_delay[1][10]$_DFF_PP0_",
  "u_acq_control.ref_delay[1][11]$_DFF_PP0_",
  "u_acq_control.ref_delay[1][12]$_DFF_PP0_",
  "u_acq_control.ref_delay[1][13]$_DFF_PP0_",
  "u_acq_control.ref_delay[1][14]$_DFF_PP0_",
  "u_acq_control.ref_delay[1][15]$_DFF_PP0_",
  "u_acq_control.ref_delay[1][16]$_DFF_PP0_",
  "u_acq_control.ref_delay[1][17]$_DFF_PP0_",
  "u_acq_control.ref_delay[1][18]$_DFF_PP0_",
  "u_acq_control.ref_delay[1][19]$_DFF_PP0_",
  "u_acq_control.ref_delay[1][1]$_DFF_PP0_",
  "u_acq_control.ref_delay[1][20]$_DFF_PP0_",
  "u_acq_control.ref_delay[1][21]$_DFF_PP0_",
  "u_acq_control.ref_delay[1][22]$_DFF_PP0_",
  "u_acq_control.ref_delay[1][23]$_DFF_PP0_",
  "u_acq_control.ref_delay[1][24]$_DFF_PP0_",
  "u_acq_control.ref_delay[1][25]$_DFF_PP0_",
  "u_acq_control.ref_delay[1][26]$_DFF_PP0_",
  "u_acq_control.ref_delay[1][27]$_DFF_PP0_",
  "u_acq_control.ref_delay[1][28]$_DFF_PP0_",
  "u_acq_control.ref_delay[1][29]$_DFF_PP0_",
  "u_acq_control.ref_delay[1][2]$_DFF_PP0_",
  "u_acq_control.ref_delay[1][30]$_DFF_PP0_",
  "u_acq_control.ref_delay[1][31]$_DFF_PP0_",
  "u_acq_control.ref_delay[1][3]$_DFF_PP0_",
  "u_acq_control.ref_delay[1][4]$_DFF_PP0_",
  "u_acq_control.ref_delay[1][5]$_DFF_PP0_",
  "u_acq_control.ref_delay[1][6]$_DFF_PP0_",
  "u_acq_control.ref_delay[1][7]$_DFF_PP0_",
  "u_acq_control.ref_delay[1][8]$_DFF_PP0_",
  "u_acq_control.ref_delay[1][9]$_DFF_PP0_",
  "u_acq_control.ref_delay[2][0]$_DFF_PP0_",
  "u_acq_control.ref_delay[2][10]$_DFF_PP0_",
  "u_acq_control.ref_delay[2][11]$_DFF_PP0_",
  "u_acq_control.ref_delay[2][12]$_DFF_PP0_",
  "u_acq_control.ref_delay[2][13]$_DFF_PP0_",
  "u_acq_control.ref_delay[2][14]$_DFF_PP0_",
  "u_acq_control.ref_delay[2][15]$_DFF_PP0_",
  "u_acq_control.ref_delay[2][16]$_DFF_PP0_",
  "u_acq_control.ref_delay[2][17]$_DFF_PP0_",
  "u_acq_control.ref_delay[2][18]$_DFF_PP0_",
  "u_acq_control.ref_delay[2][19]$_DFF_PP0_",
  "u_acq_control.ref_delay[2][1]$_DFF_PP0_",
  "u_acq_control.ref_delay[2][20]$_DFF_PP0_",
  "u_acq_control.ref_delay[2][21]$_DFF_PP0_",
  "u_acq_control.ref_delay[2][22]$_DFF_PP0_",
  "u_acq_control.ref_delay[2][23]$_DFF_PP0_",
  "u_acq_control.ref_delay[2][24]$_DFF_PP0_",
  "u_acq_control.ref_delay[2][25]$_DFF_PP0_",
  "u_acq_control.ref_delay[2][26]$_DFF_PP0_",
  "u_acq_control.ref_delay[2][27]$_DFF_PP0_",
  "u_acq_control.ref_delay[2][28]$_DFF_PP0_",
  "u_acq_control.ref_delay[2][29]$_DFF_PP0_",
  "u_acq_control.ref_delay[2][2]$_DFF_PP0_",
  "u_acq_control.ref_delay[2][30]$_DFF_PP0_",
  "u_acq_control.ref_delay[2][31]$_DFF_PP0_",
  "u_acq_control.ref_delay[2][3]$_DFF_PP0_",
  "u_acq_control.ref_delay[2][4]$_DFF_PP0_",
  "u_acq_control.ref_delay[2][5]$_DFF_PP0_",
  "u_acq_control.ref_delay[2][6]$_DFF_PP0_",
  "u_acq_control.ref_delay[2][7]$_DFF_PP0_",
  "u_acq_control.ref_delay[2][8]$_DFF_PP0_",
  "u_acq_control.ref_delay[2][9]$_DFF_PP0_",
  "u_acq_control.ref_delay[3][0]$_DFF_PP0_",
  "u_acq_control.ref_delay[3][10]$_DFF_PP0_",
  "u_acq_control.ref_delay[3][11]$_DFF_PP0_",
  "u_acq_control.ref_delay[3][12]$_DFF_PP0_",
  "u_acq_control.ref_delay[3][13]$_DFF_PP0_",
  "u_acq_control.ref_delay[3][14]$_DFF_PP0_",
  "u_acq_control.ref_delay[3][15]$_DFF_PP0_",
  "u_acq_control.ref_delay[3][16]$_DFF_PP0_",
  "u_acq_control.ref_delay[3][17]$_DFF_PP0_",
  "u_acq_control.ref_delay[3][18]$_DFF_PP0_",
  "u_acq_control.ref_delay[3][19]$_DFF_PP0_",
  "u_acq_control.ref_delay[3][1]$_DFF_PP0_",
  "u_acq_control.ref_delay[3][20]$_DFF_PP0_",
  "u_acq_control.ref_delay[3][21]$_DFF_PP0_",
  "u_acq_control.ref_delay[3][22]$_DFF_PP0_",
  "u_acq_control.ref_delay[3][23]$_DFF_PP0_",
  "u_acq_control.ref_delay[3][24]$_DFF_PP0_",
  "u_acq_control.ref_delay[3][25]$_DFF_PP0_",
  "u_acq_control.ref_delay[3][26]$_DFF_PP0_",
  "u_acq_control.ref_delay[3][27]$_DFF_PP0_",
  "u_acq_control.ref_delay[3][28]$_DFF_PP0_",
  "u_acq_control.ref_delay[3][29]$_DFF_PP0_",
  "u_acq_control.ref_delay[3][2]$_DFF_PP0_",
  "u_acq_control.ref_delay[3][30]$_DFF_PP0_",
  "u_acq_control.ref_delay[3][31]$_DFF_PP0_",
  "u_acq_control.ref_delay[3][32]$_DFF_PP0_",
  "u_acq_control.ref_delay[3][33]$_DFF_PP0_",
  "u_acq_control.ref_delay[3][34]$_DFF_PP0_",
  "u_acq_control.ref_delay[3][35]$_DFF_PP0_",
  "u_acq_control.ref_delay[3][36]$_DFF_PP0_",
  "u_acq_control.ref_delay[3][37]$_DFF_PP0_",
  "u_acq_control.ref_delay[3][38]$_DFF_PP0_",
  "u_acq_control.ref_delay[3][39]$_DFF_PP0_",
  "u_acq_control.ref_delay[3][3]$_DFF_PP0_",
  "u_acq_control.ref_delay[3][40]$_DFF_PP0_",
  "u_acq_control.ref_delay[3][41]$_DFF_PP0_",
  "u_acq_control.ref_delay[3][42]$_DFF_PP0_",
  "u_acq_control.ref_delay[3][43]$_DFF_PP0_",
  "u_acq_control.ref_delay[3][44]$_DFF_PP0_",
  "u_acq_control.ref_delay[3][45]$_DFF_PP0_",
  "u_acq_control.ref_delay[3][46]$_DFF_PP0_",
  "u_acq_control.ref_delay[3][47]$_DFF_PP0_",
  "u_acq_control.ref_delay[3][4]$_DFF_PP0_",
  "u_acq_control.ref_delay[3][5]$_DFF_PP0_",
  "u_acq_control.ref_delay[3][6]$_DFF_PP0_",
  "u_acq_control.ref_delay[3][7]$_DFF_PP0_",
  "u_acq_control.ref_delay[3][8]$_DFF_PP0_",
  "u_acq_control.ref_delay[3][9]$_DFF_PP0_",
  "u_code_tracking.lead[0]$_DFF_P_",
  "u_code_tracking.lead[10]$_DFF_P_",
  "u_code_tracking.lead[11]$_DFF_P_",
  "u_code_tracking.lead[12]$_DFF_P_",
  "u_code_tracking.lead[13]$_DFF_P_",
  "u_code_tracking.lead[14]$_DFF_P_",
  "u_code_tracking.lead[15]$_DFF_P_",
  "u_code_tracking.lead[16]$_DFF_P_",
  "u_code_tracking.lead[17]$_DFF_P_",
  "u_code_tracking.lead[18]$_DFF_P_",
  "u_code_tracking.lead[19]$_DFF_P_",
  "u_code_tracking.lead[1]$_DFF_P_",
  "u_code_tracking.lead[20]$_DFF_P_",
  "u_code_tracking.lead[21]$_DFF_P_",
  "u_code_tracking.lead[22]$_DFF_P_",
  "u_code_tracking.lead[23]$_DFF_P_",
  "u_code_tracking.lead[24]$_DFF_P_",
  "u_code_tracking.lead[25]$_DFF_P_",
  "u_code_tracking.lead[26]$_DFF_P_",
  "u_code_tracking.lead[27]$_DFF_P_",
  "u_code_tracking.lead[28]$_DFF_P_",
  "u_code_tracking.lead[29]$_DFF_P_",
  "u_code_tracking.lead[2]$_DFF_P_",
  "u_code_tracking.lead[30]$_DFF_P_",
  "u_code_tracking.lead[31]$_DFF_P_",
  "u_code_tracking.lead[32]$_DFF_P_",
  "u_code_tracking.lead[33]$_DFF_P_",
  "u_code_tracking.lead[34]$_DFF_P_",
  "u_code_tracking.lead[35]$_DFF_P_",
  "u_code_tracking.lead[36]$_DFF_P_",
  "u_code_tracking.lead[37]$_DFF_P_",
  "u_code_tracking.lead[38]$_DFF_P_",
  "u_code_tracking.lead[39]$_DFF_P_",
  "u_code_tracking.lead[3]$_DFF_P_",
  "u_code_tracking.lead[40]$_DFF_P_",
  "u_code_tracking.lead[41]$_DFF_P_",
  "u_code_tracking.lead[42]$_DFF_P_",
  "u_code_tracking.lead[43]$_DFF_P_",
  "u_code_tracking.lead[44]$_DFF_P_",
  "u_code_tracking.lead[45]$_DFF_P_",
  "u_code_tracking.lead[46]$_DFF_P_",
  "u_code_tracking.lead[47]$_DFF_P_",
  "u_code_tracking.lead[4]$_DFF_P_",
  "u_code_tracking.lead[5]$_DFF_P_",
  "u_code_tracking.lead[6]$_DFF_P_",
  "u_code_tracking.lead[7]$_DFF_P_",
  "u_code_tracking.lead[8]$_DFF_P_",
  "u_code_tracking.lead[9]$_DFF_P_",
  "u_code_tracking.rate_twenty[0]$_DFF_P_",
  "u_code_tracking.rate_twenty[10]$_DFF_P_",
  "u_code_tracking.rate_twenty[11]$_DFF_P_",
  "u_code_tracking.rate_twenty[12]$_DFF_P_",
  "u_code_tracking.rate_twenty[13]$_DFF_P_",
  "u_code_tracking.rate_twenty[14]$_DFF_P_",
  "u_code_tracking.rate_twenty[15]$_DFF_P_",
  "u_code_tracking.rate_twenty[16]$_DFF_P_",
  "u_code_tracking.rate_twenty[17]$_DFF_P_",
  "u_code_tracking.rate_twenty[18]$_DFF_P_",
  "u_code_tracking.rate_twenty[19]$_DFF_P_",
  "u_code_tracking.rate_twenty[1]$_DFF_P_",
  "u_code_tracking.rate_twenty[20]$_DFF_P_",
  "u_code_tracking.rate_twenty[21]$_DFF_P_",
  "u_code_tracking.rate_twenty[22]$_DFF_P_",
  "u_code_tracking.rate_twenty[23]$_DFF_P_",
  "u_code_tracking.rate_twenty[24]$_DFF_P_",
  "u_code_tracking.rate_twenty[25]$_DFF_P_",
  "u_code_tracking.rate_twenty[26]$_DFF_P_",
  "u_code_tracking.rate_twenty[27]$_DFF_P_",
  "u_code_tracking.rate_twenty[28]$_DFF_P_",
  "u_code_tracking.rate_twenty[29]$_DFF_P_",
  "u_code_tracking.rate_twenty[2]$_DFF_P_",
  "u_code_tracking.rate_twenty[30]$_DFF_P_",
  "u_code_tracking.rate_twenty[31]$_DFF_P_",
  "u_code_tracking.rate_twenty[32]$_DFF_P_",
  "u_code_tracking.rate_twenty[33]$_DFF_P_",
  "u_code_tracking.rate_twenty[34]$_DFF_P_",
  "u_code_tracking.rate_twenty[35]$_DFF_P_",
  "u_code_tracking.rate_twenty[36]$_DFF_P_",
  "u_code_tracking.rate_twenty[37]$_DFF_P_",
  "u_code_tracking.rate_twenty[38]$_DFF_P_",
  "u_code_tracking.rate_twenty[39]$_DFF_P_",
  "u_code_tracking.rate_twenty[3]$_DFF_P_",
  "u_code_tracking.rate_twenty[40]$_DFF_P_",
  "u_code_tracking.rate_twenty[41]$_DFF_P_",
  "u_code_tracking.rate_twenty[42]$_DFF_P_",
  "u_code_tracking.rate_twenty[43]$_DFF_P_",
  "u_code_tracking.rate_twenty[44]$_DFF_P_",
  "u_code_tracking.rate_twenty[45]$_DFF_P_",
  "u_code_tracking.rate_twenty[46]$_DFF_P_",
  "u_code_tracking.rate_twenty[47]$_DFF_P_",
  "u_code_tracking.rate_twenty[4]$_DFF_P_",
  "u_code_tracking.rate_twenty[5]$_DFF_P_",
  "u_code_tracking.rate_twenty[6]$_DFF_P_",
  "u_code_tracking.rate_twenty[7]$_DFF_P_",
  "u_code_tracking.rate_twenty[8]$_DFF_P_",
  "u_code_tracking.rate_twenty[9]$_DFF_P_",
  "u_code_tracking.ref_local[0]$_DFF_P_",
  "u_code_tracking.ref_local[10]$_DFF_P_",
  "u_code_tracking.ref_local[11]$_DFF_P_",
  "u_code_tracking.ref_local[12]$_DFF_P_",
  "u_code_tracking.ref_local[13]$_DFF_P_",
  "u_code_tracking.ref_local[14]$_DFF_P_",
  "u_code_tracking.ref_local[15]$_DFF_P_",
  "u_code_tracking.ref_local[16]$_DFF_P_",
  "u_code_tracking.ref_local[17]$_DFF_P_",
  "u_code_tracking.ref_local[18]$_DFF_P_",
  "u_code_tracking.ref_local[19]$_DFF_P_",
  "u_code_tracking.ref_local[1]$_DFF_P_",
  "u_code_tracking.ref_local[20]$_DFF_P_",
  "u_code_tracking.ref_local[21]$_DFF_P_",
  "u_code_tracking.ref_local[22]$_DFF_P_",
  "u_code_tracking.ref_local[23]$_DFF_P_",
  "u_code_tracking.ref_local[24]$_DFF_P_",
  "u_code_tracking.ref_local[25]$_DFF_P_",
  "u_code_tracking.ref_local[26]$_DFF_P_",
  "u_code_tracking.ref_local[27]$_DFF_P_",
  "u_code_tracking.ref_local[28]$_DFF_P_",
  "u_code_tracking.ref_local[29]$_DFF_P_",
  "u_code_tracking.ref_local[2]$_DFF_P_",
  "u_code_tracking.ref_local[30]$_DFF_P_",
  "u_code_tracking.ref_local[31]$_DFF_P_",
  "u_code_tracking.ref_local[32]$_DFF_P_",
  "u_code_tracking.ref_local[33]$_DFF_P_",
  "u_code_tracking.ref_local[34]$_DFF_P_",
  "u_code_tracking.ref_local[35]$_DFF_P_",
  "u_code_tracking.ref_local[36]$_DFF_P_",
  "u_code_tracking.ref_local[37]$_DFF_P_",
  "u_code_tracking.ref_local[38]$_DFF_P_",
  "u_code_tracking.ref_local[39]$_DFF_P_",
  "u_code_tracking.ref_local[3]$_DFF_P_",
  "u_code_tracking.ref_local[40]$_DFF_P_",
  "u_code_tracking.ref_local[41]$_DFF_P_",
  "u_code_tracking.ref_local[42]$_DFF_P_",
  "u_code_tracking.ref_local[43]$_DFF_P_",
  "u_code_tracking.ref_local[44]$_DFF_P_",
  "u_code_tracking.ref_local[45]$_DFF_P_",
  "u_code_tracking.ref_local[46]$_DFF_P_",
  "u_code_tracking.ref_local[47]$_DFF_P_",
  "u_code_tracking.ref_local[4]$_DFF_P_",
  "u_code_tracking.ref_local[5]$_DFF_P_",
  "u_code_tracking.ref_local[6]$_DFF_P_",
  "u_code_tracking.ref_local[7]$_DFF_P_",
  "u_code_tracking.ref_local[8]$_DFF_P_",
  "u_code_tracking.ref_local[9]$_DFF_P_",
  "_100278_",
  "_100279_",
  "_100280_",
  "_100281_",
  "_100673_",
  "_100674_",
  "_100675_",
  "_100676_",
  "_100677_",
  "_100678_",
  "_100679_",
  "_100680_",
  "_100681_",
  "_100682_",
  "_100683_",
  "_100684_",
  "_100685_",
  "_100686_",
  "_100687_",
  "_100688_",
  "_100689_",
  "_100690_",
  "_100691_",
  "_100692_",
  "_100693_",
  "_100694_",
  "_100696_",
  "_100697_",
  "_100698_",
  "_100699_",
  "_100700_",
  "_100701_",
  "_100702_",
  "_100703_",
  "_100704_",
  "_100705_",
  "_100706_",
  "_100707_",
  "_100711_",
  "_100712_",
  "_100713_",
  "_100714_",
  "_100715_",
  "_100716_",
  "_100717_",
  "_100718_",
  "_100719_",
  "_100720_",
  "_100722_",
  "_100723_",
  "_100724_",
  "_100725_",
  "_100726_",
  "_100727_",
  "_100728_",
  "_100729_",
  "_100730_",
  "_100731_",
  "_100732_",
  "_100736_",
  "_100737_",
  "_100738_",
  "_100739_",
  "_100740_",
  "_100741_",
  "_100742_",
  "_100743_",
  "_100744_",
  "_100745_",
  "_100747_",
  "_100748_",
  "_100752_",
  "_100753_",
  "_100754_",
  "_100755_",
  "_100756_",
  "_100757_",
  "_100758_",
  "_100759_",
  "_100760_",
  "_100761_",
  "_100762_",
  "_100763_",
  "_100764_",
  "_100765_",
  "_100767_",
  "_100768_",
  "_100769_",
  "_100770_",
  "_100771_",
  "_100772_",
  "_100773_",
  "_100774_",
  "_100776_",
  "_100777_",
  "_100778_",
  "_100779_",
  "_100780_",
  "_100781_",
  "_100782_",
  "_100783_",
  "_100784_",
  "_100785_",
  "_100786_",
  "_100787_",
  "_100789_",
  "_100790_",
  "_100791_",
  "_100792_",
  "_100793_",
  "_100794_",
  "_100795_",
  "_100796_",
  "_100797_",
  "_100798_",
  "_100799_",
  "_100800_",
  "_100801_",
  "_100803_",
  "_100804_",
  "_100805_",
  "_100806_",
  "_100807_",
  "_100808_",
  "_100809_",
  "_100810_",
  "_100811_",
  "_100812_",
  "_100813_",
  "_100814_",
  "_100815_",
  "_100816_",
  "_100817_",
  "_100818_",
  "_100819_",
  "_100820_",
  "_100821_",
  "_100822_",
  "_100823_",
  "_100824_",
  "_100826_",
  "_100827_",
  "_100828_",
  "_100829_",
  "_100830_",
  "_100831_",
  "_100832_",
  "_100833_",
  "_100834_",
  "_100835_",
  "_100836_",
  "_100837_",
  "_100838_",
  "_100839_",
  "_100840_",
  "_100841_",
  "_100842_",
  "_100843_",
  "_100844_",
  "_100845_",
  "_100846_",
  "_100847_",
  "_100849_",
  "_100850_",
  "_100851_",
  "_100852_",
  "_100853_",
  "_100854_",
  "_100855_",
  "_100856_",
  "_100857_",
  "_100858_",
  "_100862_",
  "_100863_",
  "_100864_",
  "_100865_",
  "_100866_",
  "_100867_",
  "_100868_",
  "_100869_",
  "_100870_",
  "_100871_",
  "_100872_",
  "_100873_",
  "_100874_",
  "_100878_",
  "_100879_",
  "_100880_",
  "_100881_",
  "_100882_",
  "_100883_",
  "_100884_",
  "_100885_",
  "_100886_",
  "_100887_",
  "_100888_",
  "_100889_",
  "_100890_",
  "_100891_",
  "_100892_",
  "_100893_",
  "_100894_",
  "_100895_",
  "_100896_",
  "_100897_",
  "_100898_",
  "_100899_",
  "_100900_",
  "_100901_",
  "_100902_",
  "_100903_",
  "_100905_",
  "_100906_",
  "_100907_",
  "_100908_",
  "_100912_",
  "_100913_",
  "_100914_",
  "_100915_",
  "_100916_",
  "_100917_",
  "_100918_",
  "_100919_",
  "_100920_",
  "_100921_",
  "_100922_",
  "_100923_",
  "_100924_",
  "_100925_",
  "_100926_",
  "_100927_",
  "_100928_",
  "_100929_",
  "_100930_",
  "_100931_",
  "_100932_",
  "_100933_",
  "_100934_",
  "_100935_",
  "_100936_",
  "_100937_",
  "_100938_",
  "_100939_",
  "_100940_",
  "_100941_",
  "_100942_",
  "_100943_",
  "_100948_",
  "_100949_",
  "_100950_",
  "_100951_",
  "_100954_",
  "_100955_",
  "_100956_",
  "_100957_",
  "_100958_",
  "_100959_",
  "_100960_",
  "_100961_",
  "_100962_",
  "_100963_",
  "_100964_",
  "_100965_",
  "_100966_",
  "_100967_",
  "_100968_",
  "_100969_",
  "_100970_",
  "_100971_",
  "_100972_",
  "_100973_",
  "_100974_",
  "_100975_",
  "_100976_",
  "_100979_",
  "_100980_",
  "_100981_",
  "_100982_",
  "_100983_",
  "_100984_",
  "_100985_",
  "_100986_",
  "_100987_",
  "_100988_",
  "_100989_",
  "_100990_",
  "_100991_",
  "_100992_",
  "_100993_",
  "_100994_",
  "_100995_",
  "_100996_",
  "_100997_",
  "_100998_",
  "_100999_",
  "_101000_",
  "_101001_",
  "_101002_",
  "_101003_",
  "_101004_",
  "_101005_",
  "_101006_",
  "_101007_",
  "_101008_",
  "_101009_",
  "_101010_",
  "_101011_",
  "_101012_",
  "_101013_",
  "_101014_",
  "_101015_",
  "_101016_",
  "_101017_",
  "_101018_",
  "_101019_",
  "_101020_",
  "_101021_",
  "_101022_",
  "_101023_",
  "_101024_",
  "_101025_",
  "_101026_",
  "_101027_",
  "_101028_",
  "_101029_",
  "_101030_",
  "_101031_",
  "_101032_",
  "_101033_",
  "_101034_",
  "_101035_",
  "_101036_",
  "_101037_",
  "_101041_",
  "_101042_",
  "_101043_",
  "_101044_",
  "_101045_",
  "_101046_",
  "_101047_",
  "_101048_",
  "_101049_",
  "_101050_",
  "_101051_",
  "_101052_",
  "_101053_",
  "_101054_",
  "_101055_",
  "_101056_",
  "_101057_",
  "_101061_",
  "_101062_",
  "_101063_",
  "_101069_",
  "_101070_",
  "_101071_",
  "_101072_",
  "_101073_",
  "_101074_",
  "_101075_",
  "_101076_",
  "_101080_",
  "_101082_",
  "_101083_",
  "_101084_",
  "_101130_",
  "_101145_",
  "_101153_",
  "_101373_",
  "_101375_",
  "_101376_",
  "_101377_",
  "_101381_",
  "_101382_",
  "_101383_",
  "_101387_",
  "_101389_",
  "_101390_",
  "_101391_",
  "_101392_",
  "_101393_",
  "_101394_",
  "_101395_",
  "_101396_",
  "_101397_",
  "_101398_",
  "_101399_",
  "_101400_",
  "_101401_",
  "_101402_",
  "_101403_",
  "_101404_",
  "_101405_",
  "_101406_",
  "_101591_",
  "_101592_",
  "_101593_",
  "_101594_",
  "_101595_",
  "_101596_",
  "_101597_",
  "_101598_",
  "_101599_",
  "_101600_",
  "_101601_",
  "_101602_",
  "_101603_",
  "_101604_",
  "_101605_",
  "_101726_",
  "_101727_",
  "_101728_",
  "_101729_",
  "_101730_",
  "_101731_",
  "_101732_",
  "_101733_",
  "_101734_",
  "_101735_",
  "_101736_",
  "_101737_",
  "_101738_",
  "_101739_",
  "_101740_",
  "_101741_",
  "_101742_",
  "_101743_",
  "_101744_",
  "_101745_",
  "_101746_",
  "_101747_",
  "_101748_",
  "_101749_",
  "_101750_",
  "_101751_",
  "_101752_",
  "_101753_",
  "_101754_",
  "_101755_",
  "_101756_",
  "_101757_",
  "_101758_",
  "_101759_",
  "_101760_",
  "_101761_",
  "_101762_",
  "_101763_",
  "_101764_",
  "_101765_",
  "_101766_",
  "_101767_",
  "_101768_",
  "_101769_",
  "_101770_",
  "_101771_",
  "_101772_",
  "_101773_",
  "_101774_",
  "_101775_",
  "_101776_",
  "_101777_",
  "_101778_",
  "_101779_",
  "_101780_",
  "_101781_",
  "_101782_",
  "_101783_",
  "_101784_",
  "_101786_",
  "_101787_",
  "_101788_",
  "_101789_",
  "_101790_",
  "_101791_",
  "_101792_",
  "_101793_",
  "_101794_",
  "_101795_",
  "_101796_",
  "_101797_",
  "_101798_",
  "_101799_",
  "_101800_",
  "_101801_",
  "_101802_",
  "_101803_",
  "_101804_",
  "_101805_",
  "_101806_",
  "_101807_",
  "_101808_",
  "_101809_",
  "_101810_",
  "_101813_",
  "_101814_",
  "_101815_",
  "_101816_",
  "_101817_",
  "_101818_",
  "_101819_",
  "_101820_",
  "_101821_",
  "_101822_",
  "_101823_",
  "_101824_",
  "_101825_",
  "_101826_",
  "_101827_",
  "_101828_",
  "_121337_",
  "_121338_",
  "_121339_",
  "_121342_",
  "_121343_",
  "_121344_",
  "_121345_",
  "_121346_",
  "_121347_",
  "_121348_",
  "_121349_",
  "_121694_",
  "_121695_",
  "_121696_",
  "_121697_",
  "_121698_",
  "_121747_",
  "_121748_",
  "_121749_",
  "_121750_",
  "_121751_",
  "_121752_",
  "_121753_",
  "_121754_",
  "_121755_",
  "_121756_",
  "_121757_",
  "_121758_",
  "_121759_",
  "_121760_",
  "_121761_",
  "_121762_",
  "_121763_",
  "_121764_",
  "_121765_",
  "_121766_",
  "_121767_",
  "_121768_",
  "_121769_",
  "_121770_",
  "_121771_",
  "_121772_",
  "_121773_",
  "_121774_",
  "_121775_",
  "_121791_",
  "_121792_",
  "_121793_",
  "_121794_",
  "_121795_",
  "_121796_",
  "_121797_",
  "_121798_",
  "_121872_",
  "_121873_",
  "_121881_",
  "_121882_",
  "_121883_",
  "_121884_",
  "_121885_",
  "_121886_",
  "_121887_",
  "_121888_",
  "_121889_",
  "_121890_",
  "_121891_",
  "_121892_",
  "_121893_",
  "_121894_",
  "_121895_",
  "_121896_",
  "_121897_",
  "_121898_",
  "_121899_",
  "_121900_",
  "_121901_",
  "_121902_",
  "_121903_",
  "_121940_",
  "_121941_",
  "_121942_",
  "_121943_",
  "_121944_",
  "_121945_",
  "_121946_",
  "_121947_",
  "_121948_",
  "_121949_",
  "_121950_",
  "_121951_",
  "_121952_",
  "_121953_",
  "_121954_",
  "_121955_",
  "_121956_",
  "_121957_",
  "_121958_",
  "_121959_",
  "_121960_",
  "_121961_",
  "_121962_",
  "_121963_",
  "_121964_",
  "_121965_",
  "_121966_",
  "_121967_",
  "_121968_",
  "_121969_",
  "_121970_",
  "_121971_",
  "_121972_",
  "_121973_",
  "_121974_",
  "_121975_",
  "_121976_",
  "_121977_",
  "_121978_",
  "_121979_",
  "_121980_",
  "_121981_",
  "_121982_",
  "_121983_",
  "_121984_",
  "_121985_",
  "_121986_",
  "_121987_",
  "_121988_",
  "_121989_",
  "_121990_",
  "_121991_",
  "_121992_",
  "_121993_",
  "_121994_",
  "_121995_",
  "_121996_",
  "_121997_",
  "_121998_",
  "_121999_",
  "_122000_",
  "_122001_",
  "_122002_",
  "_122003_",
  "_122004_",
  "_122005_",
  "_122006_",
  "_122007_",
  "_122008_",
  "_122009_",
  "_122010_",
  "_122011_",
  "_122012_",
  "_122013_",
  "_122014_",
  "_122063_",
  "_122371_",
  "_141851_",
  "_141852_",
  "_141853_",
  "_141854_",
  "_141903_",
  "_141904_",
  "_141905_",
  "_141906_",
  "_141909_",
  "_141910_",
  "_141912_",
  "_141913_",
  "_141914_",
  "_141915_",
  "_141916_",
  "_141917_",
  "_141918_",
  "_141919_",
  "_141920_",
  "_141921_",
  "_141922_",
  "_141923_",
  "_143279_",
  "_143280_",
  "_143282_",
  "_143283_",
  "_143293_",
  "_143294_",
  "_143295_",
  "_143296_",
  "_143297_",
  "_143298_",
  "_143299_",
  "_143300_",
  "_143302_",
  "_143303_",
  "_143304_",
  "_143305_",
  "_143306_",
  "_143307_",
  "_143308_",
  "_143309_",
  "_143310_",
  "_143311_",
  "_143312_",
  "_143313_",
  "_143314_",
  "_143315_",
  "_143316_",
  "_143317_",
  "_143318_",
  "_143319_",
  "_143320_",
  "_143425_",
  "_143426_",
  "_143427_",
  "_143429_",
  "_143430_",
  "_143431_",
  "_143432_",
  "_143433_",
  "_143434_",
  "_143435_",
  "_143436_",
  "_143437_",
  "_143438_",
  "_143439_",
  "_143440_",
  "_143441_",
  "_143442_",
  "_143443_",
  "_143563_",
  "_154800_",
  "_155744_",
  "_155745_",
  "_155746_",
  "_155749_",
  "_155750_",
  "_155753_",
  "_155754_",
  "_155755_",
  "_155756_",
  "_155757_",
  "_155758_",
  "_155759_",
  "_155760_",
  "_155761_",
  "_155762_",
  "_155763_",
  "_155764_",
  "_155765_",
  "_155766_",
  "_155767_",
  "_155768_",
  "_155769_",
  "_155770_",
  "_155771_",
  "_155772_",
  "_155773_",
  "_155774_",
  "_155775_",
  "_155776_",
  "_155777_",
  "_155778_",
  "_155779_",
  "_155780_",
  "_155781_",
  "_155782_",
  "_155783_",
  "_155784_",
  "_155785_",
  "_155786_",
  "_155787_",
  "_155788_",
  "_155789_",
  "_155790_",
  "_155791_",
  "_155792_",
  "_155793_",
  "_155794_",
  "_155795_",
  "_155796_",
  "_155797_",
  "_155798_",
  "_155799_",
  "_155800_",
  "_163905_",
  "_163919_",
  "_163920_",
  "_163921_",
  "_164926_",
  "_164927_",
  "_164928_",
  "_164929_",
  "_164930_",
  "_164931_",
  "_164932_",
  "_164979_",
  "_164980_",
  "_164981_",
  "_164982_",
  "_164983_",
  "_164984_",
  "_164985_",
  "_164986_",
  "_164987_",
  "_164988_",
  "_164989_",
  "_164990_",
  "_164991_",
  "_164992_",
  "_164993_",
  "_164994_",
  "_164995_",
  "_164996_",
  "_164997_",
  "_164998_",
  "_164999_",
  "_165000_",
  "_165001_",
  "_165002_",
  "_165003_",
  "_165004_",
  "_165005_",
  "_165006_",
  "_165007_",
  "_165008_",
  "_165009_",
  "_165010_",
  "_165011_",
  "_165012_",
  "_173792_",
  "_173793_",
  "_173794_",
  "_174390_",
  "_176976_",
  "_177085_",
  "_177086_",
  "_177087_",
  "_177088_",
  "_177089_",
  "_177091_",
  "_177092_",
  "_177093_",
  "_177094_",
  "_177095_",
  "_177096_",
  "_177097_",
  "_177098_",
  "_177099_",
  "_177100_",
  "_177101_",
  "_177102_",
  "_177104_",
  "_177106_",
  "_177107_",
  "_177108_",
  "_177109_",
  "_177110_",
  "_177111_",
  "_177112_",
  "_177113_",
  "_179504_",
  "_179505_",
  "_179506_",
  "_179937_",
  "_179938_",
  "_179939_",
  "_179940_",
  "_179941_",
  "_179942_",
  "_182086_",
  "_182087_",
  "_182088_",
  "_182168_",
  "_182169_",
  "_182170_",
  "_182171_",
  "_182172_",
  "_182366_",
  "_182367_",
  "_182368_",
  "_182369_",
  "_182370_",
  "_182371_",
  "_182372_",
  "_182373_",
  "_182374_",
  "_182375_",
  "_182376_",
  "_182377_",
  "_182378_",
  "_182379_",
  "_182380_",
  "_183958_",
  "_184152_",
  "_184153_",
  "_184154_",
  "clkbuf_leaf_149__000772_",
  "clkbuf_leaf_150__000772_",
  "clkbuf_leaf_157__000772_",
  "clkbuf_leaf_158__000772_",
  "clkbuf_leaf_170__000772_",
  "clkbuf_leaf_173__000772_",
  "clkbuf_leaf_84__000772_",
  "clkbuf_leaf_85__000772_",
  "clkbuf_leaf_86__000772_",
  "clkbuf_leaf_87__000772_",
  "fanout37707",
  "fanout37708",
  "fanout37863",
  "fanout51888",
  "fanout52183",
  "fanout52236",
  "fanout52674",
  "fanout52761",
  "fanout52768",
  "fanout53629",
  "fanout53813",
  "rebuffer17187",
  "rebuffer25002",
  "rebuffer25136",
  "rebuffer25194",
  "rebuffer25202",
  "rebuffer25728",
  "rebuffer26313",
  "rebuffer26314",
  "rebuffer26880",
  "rebuffer27378",
  "rebuffer29866",
  "rebuffer29967",
  "rebuffer29970",
  "rebuffer29977",
  "rebuffer30007",
  "rebuffer30031",
  "rebuffer30605",
  "rebuffer31164",
  "rebuffer31250",
  "rebuffer31959",
  "rebuffer33723",
  "rebuffer33893",
  "rebuffer35998",
  "rebuffer39601",
  "rebuffer39807",
  "rebuffer39810",
  "rebuffer39811",
  "rebuffer39814",
  "rebuffer39818",
  "rebuffer42725",
  "rebuffer42780",
  "u_code_tracking.lead[11]$_DFF_P__3893",
  "u_code_tracking.lead[20]$_DFF_P__3903",
  "u_code_tracking.lead[25]$_DFF_P__3908",
  "u_code_tracking.lead[7]$_DFF_P__3936",
  "u_code_tracking.lead[8]$_DFF_P__3937",
  "u_code_tracking.rate_twenty[0]$_DFF_P__602",
  "u_code_tracking.rate_twenty[12]$_DFF_P__4192",
  "u_code_tracking.rate_twenty[15]$_DFF_P__4195",
  "u_code_tracking.rate_twenty[17]$_DFF_P__4197",
  "u_code_tracking.rate_twenty[21]$_DFF_P__4202",
  "u_code_tracking.rate_twenty[2]$_DFF_P__4211",
  "u_code_tracking.rate_twenty[46]$_DFF_P__4229",
  "u_code_tracking.ref_local[0]$_DFF_P__4237",
  "u_code_tracking.ref_local[19]$_DFF_P__4247",
  "u_code_tracking.ref_local[23]$_DFF_P__4252",
  "u_code_tracking.ref_local[27]$_DFF_P__4256",
  "u_code_tracking.ref_local[35]$_DFF_P__4265",
  "u_code_tracking.ref_local[4]$_DFF_P__4279",
]
