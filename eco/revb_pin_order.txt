# revision B pins of the L2 channels on the east edge, listed from north to south. The channels
# follow the port list, so the snoop request channel lies at the north end, next to the mask macro
# and the snoop checker, and the castout channel at the south end. Within a channel the fields keep
# their port order and each bus runs from bit 0 southward. The L2 slice lists its facing pins in the
# same order.

# snoop request
l2_req_valid
l2_req_ready
l2_req_type[0]
l2_req_type[1]
l2_req_set[0]
l2_req_set[1]
l2_req_set[2]
l2_req_set[3]
l2_req_set[4]
l2_req_way[0]
l2_req_way[1]
l2_req_way[2]
l2_req_mask[0]
l2_req_mask[1]
l2_req_mask[2]
l2_req_mask[3]
l2_req_mask[4]
l2_req_mask[5]
l2_req_mask[6]
l2_req_mask[7]
l2_req_mask[8]
l2_req_mask[9]
l2_req_mask[10]
l2_req_mask[11]
l2_req_mask[12]
l2_req_mask[13]
l2_req_mask[14]
l2_req_mask[15]
l2_req_payload[0]
l2_req_payload[1]
l2_req_payload[2]
l2_req_payload[3]
l2_req_payload[4]
l2_req_payload[5]
l2_req_payload[6]
l2_req_payload[7]
l2_req_payload[8]
l2_req_payload[9]
l2_req_payload[10]
l2_req_payload[11]
l2_req_payload[12]
l2_req_payload[13]
l2_req_payload[14]
l2_req_payload[15]
l2_req_payload[16]
l2_req_payload[17]
l2_req_payload[18]
l2_req_payload[19]
l2_req_payload[20]
l2_req_payload[21]
l2_req_payload[22]
l2_req_payload[23]
l2_req_payload[24]
l2_req_payload[25]
l2_req_payload[26]
l2_req_payload[27]
l2_req_payload[28]
l2_req_payload[29]
l2_req_payload[30]
l2_req_payload[31]

# snoop answer
l2_rsp_valid
l2_rsp_result
l2_rsp_tracked
l2_rsp_data

# miss requests
l2_miss_valid
l2_miss_addr[0]
l2_miss_addr[1]
l2_miss_addr[2]
l2_miss_addr[3]
l2_miss_addr[4]
l2_miss_addr[5]
l2_miss_addr[6]
l2_miss_addr[7]
l2_miss_addr[8]
l2_miss_addr[9]
l2_miss_addr[10]
l2_miss_addr[11]
l2_miss_addr[12]
l2_miss_addr[13]
l2_miss_addr[14]
l2_miss_addr[15]
l2_miss_addr[16]
l2_miss_addr[17]
l2_miss_addr[18]
l2_miss_addr[19]
l2_miss_addr[20]
l2_miss_addr[21]
l2_miss_addr[22]
l2_miss_addr[23]
l2_miss_addr[24]
l2_miss_addr[25]
l2_miss_addr[26]
l2_miss_addr[27]
l2_miss_addr[28]
l2_miss_addr[29]
l2_miss_addr[30]
l2_miss_addr[31]
l2_miss_addr[32]
l2_miss_addr[33]
l2_miss_addr[34]
l2_miss_addr[35]
l2_miss_addr[36]
l2_miss_addr[37]
l2_miss_addr[38]
l2_miss_addr[39]
l2_miss_addr[40]
l2_miss_addr[41]
l2_miss_addr[42]
l2_miss_addr[43]
l2_miss_addr[44]
l2_miss_way[0]
l2_miss_way[1]
l2_miss_way[2]
l2_miss_type[0]
l2_miss_type[1]
l2_miss_id[0]
l2_miss_id[1]
l2_miss_id[2]
l2_miss_id[3]
l2_miss_mask[0]
l2_miss_mask[1]
l2_miss_mask[2]
l2_miss_mask[3]
l2_miss_mask[4]
l2_miss_mask[5]
l2_miss_mask[6]
l2_miss_mask[7]
l2_miss_mask[8]
l2_miss_mask[9]
l2_miss_mask[10]
l2_miss_mask[11]
l2_miss_mask[12]
l2_miss_mask[13]
l2_miss_mask[14]
l2_miss_mask[15]
l2_miss_credit

# reset
l2_reset_active

# fill beats
l2_fill_valid
l2_fill_id[0]
l2_fill_id[1]
l2_fill_id[2]
l2_fill_id[3]
l2_fill_beat[0]
l2_fill_beat[1]
l2_fill_data[0]
l2_fill_data[1]
l2_fill_data[2]
l2_fill_data[3]
l2_fill_data[4]
l2_fill_data[5]
l2_fill_data[6]
l2_fill_data[7]
l2_fill_data[8]
l2_fill_data[9]
l2_fill_data[10]
l2_fill_data[11]
l2_fill_data[12]
l2_fill_data[13]
l2_fill_data[14]
l2_fill_data[15]
l2_fill_data[16]
l2_fill_data[17]
l2_fill_data[18]
l2_fill_data[19]
l2_fill_data[20]
l2_fill_data[21]
l2_fill_data[22]
l2_fill_data[23]
l2_fill_data[24]
l2_fill_data[25]
l2_fill_data[26]
l2_fill_data[27]
l2_fill_data[28]
l2_fill_data[29]
l2_fill_data[30]
l2_fill_data[31]
l2_fill_data[32]
l2_fill_data[33]
l2_fill_data[34]
l2_fill_data[35]
l2_fill_data[36]
l2_fill_data[37]
l2_fill_data[38]
l2_fill_data[39]
l2_fill_data[40]
l2_fill_data[41]
l2_fill_data[42]
l2_fill_data[43]
l2_fill_data[44]
l2_fill_data[45]
l2_fill_data[46]
l2_fill_data[47]
l2_fill_data[48]
l2_fill_data[49]
l2_fill_data[50]
l2_fill_data[51]
l2_fill_data[52]
l2_fill_data[53]
l2_fill_data[54]
l2_fill_data[55]
l2_fill_data[56]
l2_fill_data[57]
l2_fill_data[58]
l2_fill_data[59]
l2_fill_data[60]
l2_fill_data[61]
l2_fill_data[62]
l2_fill_data[63]
l2_fill_data[64]
l2_fill_data[65]
l2_fill_data[66]
l2_fill_data[67]
l2_fill_data[68]
l2_fill_data[69]
l2_fill_data[70]
l2_fill_data[71]
l2_fill_data[72]
l2_fill_data[73]
l2_fill_data[74]
l2_fill_data[75]
l2_fill_data[76]
l2_fill_data[77]
l2_fill_data[78]
l2_fill_data[79]
l2_fill_data[80]
l2_fill_data[81]
l2_fill_data[82]
l2_fill_data[83]
l2_fill_data[84]
l2_fill_data[85]
l2_fill_data[86]
l2_fill_data[87]
l2_fill_data[88]
l2_fill_data[89]
l2_fill_data[90]
l2_fill_data[91]
l2_fill_data[92]
l2_fill_data[93]
l2_fill_data[94]
l2_fill_data[95]
l2_fill_data[96]
l2_fill_data[97]
l2_fill_data[98]
l2_fill_data[99]
l2_fill_data[100]
l2_fill_data[101]
l2_fill_data[102]
l2_fill_data[103]
l2_fill_data[104]
l2_fill_data[105]
l2_fill_data[106]
l2_fill_data[107]
l2_fill_data[108]
l2_fill_data[109]
l2_fill_data[110]
l2_fill_data[111]
l2_fill_data[112]
l2_fill_data[113]
l2_fill_data[114]
l2_fill_data[115]
l2_fill_data[116]
l2_fill_data[117]
l2_fill_data[118]
l2_fill_data[119]
l2_fill_data[120]
l2_fill_data[121]
l2_fill_data[122]
l2_fill_data[123]
l2_fill_data[124]
l2_fill_data[125]
l2_fill_data[126]
l2_fill_data[127]
l2_fill_data[128]
l2_fill_data[129]
l2_fill_data[130]
l2_fill_data[131]
l2_fill_data[132]
l2_fill_data[133]
l2_fill_data[134]
l2_fill_data[135]
l2_fill_data[136]
l2_fill_data[137]
l2_fill_data[138]
l2_fill_data[139]
l2_fill_data[140]
l2_fill_data[141]
l2_fill_data[142]
l2_fill_data[143]
l2_fill_data[144]
l2_fill_data[145]
l2_fill_data[146]
l2_fill_data[147]
l2_fill_data[148]
l2_fill_data[149]
l2_fill_data[150]
l2_fill_data[151]
l2_fill_data[152]
l2_fill_data[153]
l2_fill_data[154]
l2_fill_data[155]
l2_fill_data[156]
l2_fill_data[157]
l2_fill_data[158]
l2_fill_data[159]
l2_fill_data[160]
l2_fill_data[161]
l2_fill_data[162]
l2_fill_data[163]
l2_fill_data[164]
l2_fill_data[165]
l2_fill_data[166]
l2_fill_data[167]
l2_fill_data[168]
l2_fill_data[169]
l2_fill_data[170]
l2_fill_data[171]
l2_fill_data[172]
l2_fill_data[173]
l2_fill_data[174]
l2_fill_data[175]
l2_fill_data[176]
l2_fill_data[177]
l2_fill_data[178]
l2_fill_data[179]
l2_fill_data[180]
l2_fill_data[181]
l2_fill_data[182]
l2_fill_data[183]
l2_fill_data[184]
l2_fill_data[185]
l2_fill_data[186]
l2_fill_data[187]
l2_fill_data[188]
l2_fill_data[189]
l2_fill_data[190]
l2_fill_data[191]
l2_fill_data[192]
l2_fill_data[193]
l2_fill_data[194]
l2_fill_data[195]
l2_fill_data[196]
l2_fill_data[197]
l2_fill_data[198]
l2_fill_data[199]
l2_fill_data[200]
l2_fill_data[201]
l2_fill_data[202]
l2_fill_data[203]
l2_fill_data[204]
l2_fill_data[205]
l2_fill_data[206]
l2_fill_data[207]
l2_fill_data[208]
l2_fill_data[209]
l2_fill_data[210]
l2_fill_data[211]
l2_fill_data[212]
l2_fill_data[213]
l2_fill_data[214]
l2_fill_data[215]
l2_fill_data[216]
l2_fill_data[217]
l2_fill_data[218]
l2_fill_data[219]
l2_fill_data[220]
l2_fill_data[221]
l2_fill_data[222]
l2_fill_data[223]
l2_fill_data[224]
l2_fill_data[225]
l2_fill_data[226]
l2_fill_data[227]
l2_fill_data[228]
l2_fill_data[229]
l2_fill_data[230]
l2_fill_data[231]
l2_fill_data[232]
l2_fill_data[233]
l2_fill_data[234]
l2_fill_data[235]
l2_fill_data[236]
l2_fill_data[237]
l2_fill_data[238]
l2_fill_data[239]
l2_fill_data[240]
l2_fill_data[241]
l2_fill_data[242]
l2_fill_data[243]
l2_fill_data[244]
l2_fill_data[245]
l2_fill_data[246]
l2_fill_data[247]
l2_fill_data[248]
l2_fill_data[249]
l2_fill_data[250]
l2_fill_data[251]
l2_fill_data[252]
l2_fill_data[253]
l2_fill_data[254]
l2_fill_data[255]
l2_fill_state[0]
l2_fill_state[1]
l2_fill_credit

# castout beats
l2_co_valid
l2_co_beat[0]
l2_co_beat[1]
l2_co_data[0]
l2_co_data[1]
l2_co_data[2]
l2_co_data[3]
l2_co_data[4]
l2_co_data[5]
l2_co_data[6]
l2_co_data[7]
l2_co_data[8]
l2_co_data[9]
l2_co_data[10]
l2_co_data[11]
l2_co_data[12]
l2_co_data[13]
l2_co_data[14]
l2_co_data[15]
l2_co_data[16]
l2_co_data[17]
l2_co_data[18]
l2_co_data[19]
l2_co_data[20]
l2_co_data[21]
l2_co_data[22]
l2_co_data[23]
l2_co_data[24]
l2_co_data[25]
l2_co_data[26]
l2_co_data[27]
l2_co_data[28]
l2_co_data[29]
l2_co_data[30]
l2_co_data[31]
l2_co_data[32]
l2_co_data[33]
l2_co_data[34]
l2_co_data[35]
l2_co_data[36]
l2_co_data[37]
l2_co_data[38]
l2_co_data[39]
l2_co_data[40]
l2_co_data[41]
l2_co_data[42]
l2_co_data[43]
l2_co_data[44]
l2_co_data[45]
l2_co_data[46]
l2_co_data[47]
l2_co_data[48]
l2_co_data[49]
l2_co_data[50]
l2_co_data[51]
l2_co_data[52]
l2_co_data[53]
l2_co_data[54]
l2_co_data[55]
l2_co_data[56]
l2_co_data[57]
l2_co_data[58]
l2_co_data[59]
l2_co_data[60]
l2_co_data[61]
l2_co_data[62]
l2_co_data[63]
l2_co_data[64]
l2_co_data[65]
l2_co_data[66]
l2_co_data[67]
l2_co_data[68]
l2_co_data[69]
l2_co_data[70]
l2_co_data[71]
l2_co_data[72]
l2_co_data[73]
l2_co_data[74]
l2_co_data[75]
l2_co_data[76]
l2_co_data[77]
l2_co_data[78]
l2_co_data[79]
l2_co_data[80]
l2_co_data[81]
l2_co_data[82]
l2_co_data[83]
l2_co_data[84]
l2_co_data[85]
l2_co_data[86]
l2_co_data[87]
l2_co_data[88]
l2_co_data[89]
l2_co_data[90]
l2_co_data[91]
l2_co_data[92]
l2_co_data[93]
l2_co_data[94]
l2_co_data[95]
l2_co_data[96]
l2_co_data[97]
l2_co_data[98]
l2_co_data[99]
l2_co_data[100]
l2_co_data[101]
l2_co_data[102]
l2_co_data[103]
l2_co_data[104]
l2_co_data[105]
l2_co_data[106]
l2_co_data[107]
l2_co_data[108]
l2_co_data[109]
l2_co_data[110]
l2_co_data[111]
l2_co_data[112]
l2_co_data[113]
l2_co_data[114]
l2_co_data[115]
l2_co_data[116]
l2_co_data[117]
l2_co_data[118]
l2_co_data[119]
l2_co_data[120]
l2_co_data[121]
l2_co_data[122]
l2_co_data[123]
l2_co_data[124]
l2_co_data[125]
l2_co_data[126]
l2_co_data[127]
l2_co_data[128]
l2_co_data[129]
l2_co_data[130]
l2_co_data[131]
l2_co_data[132]
l2_co_data[133]
l2_co_data[134]
l2_co_data[135]
l2_co_data[136]
l2_co_data[137]
l2_co_data[138]
l2_co_data[139]
l2_co_data[140]
l2_co_data[141]
l2_co_data[142]
l2_co_data[143]
l2_co_data[144]
l2_co_data[145]
l2_co_data[146]
l2_co_data[147]
l2_co_data[148]
l2_co_data[149]
l2_co_data[150]
l2_co_data[151]
l2_co_data[152]
l2_co_data[153]
l2_co_data[154]
l2_co_data[155]
l2_co_data[156]
l2_co_data[157]
l2_co_data[158]
l2_co_data[159]
l2_co_data[160]
l2_co_data[161]
l2_co_data[162]
l2_co_data[163]
l2_co_data[164]
l2_co_data[165]
l2_co_data[166]
l2_co_data[167]
l2_co_data[168]
l2_co_data[169]
l2_co_data[170]
l2_co_data[171]
l2_co_data[172]
l2_co_data[173]
l2_co_data[174]
l2_co_data[175]
l2_co_data[176]
l2_co_data[177]
l2_co_data[178]
l2_co_data[179]
l2_co_data[180]
l2_co_data[181]
l2_co_data[182]
l2_co_data[183]
l2_co_data[184]
l2_co_data[185]
l2_co_data[186]
l2_co_data[187]
l2_co_data[188]
l2_co_data[189]
l2_co_data[190]
l2_co_data[191]
l2_co_data[192]
l2_co_data[193]
l2_co_data[194]
l2_co_data[195]
l2_co_data[196]
l2_co_data[197]
l2_co_data[198]
l2_co_data[199]
l2_co_data[200]
l2_co_data[201]
l2_co_data[202]
l2_co_data[203]
l2_co_data[204]
l2_co_data[205]
l2_co_data[206]
l2_co_data[207]
l2_co_data[208]
l2_co_data[209]
l2_co_data[210]
l2_co_data[211]
l2_co_data[212]
l2_co_data[213]
l2_co_data[214]
l2_co_data[215]
l2_co_data[216]
l2_co_data[217]
l2_co_data[218]
l2_co_data[219]
l2_co_data[220]
l2_co_data[221]
l2_co_data[222]
l2_co_data[223]
l2_co_data[224]
l2_co_data[225]
l2_co_data[226]
l2_co_data[227]
l2_co_data[228]
l2_co_data[229]
l2_co_data[230]
l2_co_data[231]
l2_co_data[232]
l2_co_data[233]
l2_co_data[234]
l2_co_data[235]
l2_co_data[236]
l2_co_data[237]
l2_co_data[238]
l2_co_data[239]
l2_co_data[240]
l2_co_data[241]
l2_co_data[242]
l2_co_data[243]
l2_co_data[244]
l2_co_data[245]
l2_co_data[246]
l2_co_data[247]
l2_co_data[248]
l2_co_data[249]
l2_co_data[250]
l2_co_data[251]
l2_co_data[252]
l2_co_data[253]
l2_co_data[254]
l2_co_data[255]
l2_co_addr[0]
l2_co_addr[1]
l2_co_addr[2]
l2_co_addr[3]
l2_co_addr[4]
l2_co_addr[5]
l2_co_addr[6]
l2_co_addr[7]
l2_co_addr[8]
l2_co_addr[9]
l2_co_addr[10]
l2_co_addr[11]
l2_co_addr[12]
l2_co_addr[13]
l2_co_addr[14]
l2_co_addr[15]
l2_co_addr[16]
l2_co_addr[17]
l2_co_addr[18]
l2_co_addr[19]
l2_co_addr[20]
l2_co_addr[21]
l2_co_addr[22]
l2_co_addr[23]
l2_co_addr[24]
l2_co_addr[25]
l2_co_addr[26]
l2_co_addr[27]
l2_co_addr[28]
l2_co_addr[29]
l2_co_addr[30]
l2_co_addr[31]
l2_co_addr[32]
l2_co_addr[33]
l2_co_addr[34]
l2_co_addr[35]
l2_co_addr[36]
l2_co_addr[37]
l2_co_addr[38]
l2_co_addr[39]
l2_co_addr[40]
l2_co_addr[41]
l2_co_addr[42]
l2_co_addr[43]
l2_co_addr[44]
l2_co_kind[0]
l2_co_kind[1]
l2_co_credit
