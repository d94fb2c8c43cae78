# spare cells that ECO 2 uses, written by eco/eco2_edit.tcl
cell,master,cluster,use
spare_17_flop0,SDFHx1_ASAP7_75t_L,17,CONTROL bit 4 (SWATH_LINES)
spare_17_flop1,SDFHx1_ASAP7_75t_L,17,SWATH_LINES sampled at line acceptance
spare_16_or0,OR2x2_ASAP7_75t_L,16,SWATH_LINES held or cleared by rst_n
spare_16_aoi0,AOI22x1_ASAP7_75t_L,16,SWATH_LINES written from wdata bit 4 or held
spare_16_aoi1,AOI22x1_ASAP7_75t_L,16,line copy of SWATH_LINES loaded at acceptance or held
spare_16_oai0,OAI22x1_ASAP7_75t_L,16,read data bit 4 with SWATH_LINES at the CONTROL address
spare_17_nor0,NOR2x1_ASAP7_75t_L,17,swath start numbered 0 from the line copy and the swath mark
spare_17_nor1,NOR2x1_ASAP7_75t_L,17,current_line load held off by a swath start
spare_17_inv0,INVx1_ASAP7_75t_L,17,current_line load low active
spare_17_or0,OR2x2_ASAP7_75t_L,17,line_count bit 0 set and current_line bit 0 cleared
spare_17_aoi0,AOI22x1_ASAP7_75t_L,17,line_count kept unless rst_n or a swath start
spare_17_inv1,INVx1_ASAP7_75t_L,17,line_count cleared high active
spare_17_and0,AND2x2_ASAP7_75t_L,17,line_count upper bits loaded unless reset or a swath start
