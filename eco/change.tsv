# ====================================================================
# change.tsv
# Status bit 21 on always-on spares: cells, taps, rewired pins
# ====================================================================

# bit21 = send_status & head_dsp & entry_set[head_pointer], OR-ed into
# both inputs of the bypass product of the AO221 that drives
# u_fifo.staged_data[21]. That product is 0 in a status beat.

# --------------------------------------------------------------------
# Taps: net of the base netlist, the pin that identifies it
# --------------------------------------------------------------------

# kind  name              base net          identified by               meaning
tap     entry_set_n0      u_track._0252_    u_track.entry_set[0]*/QN    register output, inverted
tap     entry_set_n1      u_track._0253_    u_track.entry_set[1]*/QN    register output, inverted
tap     entry_set_n2      u_track._0254_    u_track.entry_set[2]*/QN    register output, inverted
tap     entry_set_n3      u_track._0255_    u_track.entry_set[3]*/QN    register output, inverted
tap     entry_set_n4      u_track._0256_    u_track.entry_set[4]*/QN    register output, inverted
tap     entry_set_n5      u_track._0257_    u_track.entry_set[5]*/QN    register output, inverted
tap     entry_set_n6      u_track._0258_    u_track.entry_set[6]*/QN    register output, inverted
tap     entry_set_n7      u_track._0259_    u_track.entry_set[7]*/QN    register output, inverted
tap     head_pointer_n0   u_track._0193_    u_track.head_pointer[0]*/QN register output, inverted
tap     head_pointer_n1   u_track._0194_    u_track.head_pointer[1]*/QN register output, inverted
tap     head_pointer_n2   u_track._0195_    u_track.head_pointer[2]*/QN register output, inverted
tap     head_dsp          u_track._0538_    u_track._1679_/A1           AO21 that puts head_dsp into status bit 20
tap     send_status       u_track._0591_    u_track._1679_/A2           same AO21, its status select
tap     bypass_data_n     u_byp._022_       u_byp._161_/A               inverter on A1 of u_track._1630_
tap     bypass_select_n   u_track._0593_    u_track._1304_/A            inverter on A2 of u_track._1630_

# --------------------------------------------------------------------
# Spares: instance, master, place (um, lower left), pins
# --------------------------------------------------------------------

# The multiplexer of entry_set by head_pointer is a tree of AOI22
# whose polarity alternates by level.
# kind  instance            master                 x       y       pins
spare   spare_ao_16_inva    INVx2_ASAP7_75t_R      45.036  36.990  A=head_pointer_n0 Y=head_pointer_0
spare   spare_ao_16_invb    INVx2_ASAP7_75t_R      45.252  36.720  A=head_pointer_n1 Y=head_pointer_1
spare   spare_ao_16_invc    INVx2_ASAP7_75t_R      45.468  36.720  A=head_pointer_n2 Y=head_pointer_2
spare   spare_ao_17_inva    INVx2_ASAP7_75t_R      45.036  31.860  A=head_pointer_0 Y=head_pointer_0_n
spare   spare_ao_17_invb    INVx2_ASAP7_75t_R      45.576  32.130  A=head_pointer_1 Y=head_pointer_1_n
spare   spare_ao_17_invc    INVx2_ASAP7_75t_R      46.116  31.590  A=head_pointer_2 Y=head_pointer_2_n
spare   spare_ao_16_aoi22a  AOI22xp5_ASAP7_75t_R   42.822  36.720  A1=entry_set_n0 A2=head_pointer_0_n B1=entry_set_n1 B2=head_pointer_0 Y=set_01
spare   spare_ao_16_aoi22b  AOI22xp5_ASAP7_75t_R   43.146  36.720  A1=entry_set_n2 A2=head_pointer_0_n B1=entry_set_n3 B2=head_pointer_0 Y=set_23
spare   spare_ao_16_aoi22c  AOI22xp5_ASAP7_75t_R   43.470  36.720  A1=entry_set_n4 A2=head_pointer_0_n B1=entry_set_n5 B2=head_pointer_0 Y=set_45
spare   spare_ao_16_aoi22d  AOI22xp5_ASAP7_75t_R   43.794  36.720  A1=entry_set_n6 A2=head_pointer_0_n B1=entry_set_n7 B2=head_pointer_0 Y=set_67
spare   spare_ao_17_aoi22a  AOI22xp5_ASAP7_75t_R   42.768  32.130  A1=set_01 A2=head_pointer_1_n B1=set_23 B2=head_pointer_1 Y=set_03_n
spare   spare_ao_17_aoi22b  AOI22xp5_ASAP7_75t_R   43.524  31.590  A1=set_45 A2=head_pointer_1_n B1=set_67 B2=head_pointer_1 Y=set_47_n
spare   spare_ao_17_aoi22c  AOI22xp5_ASAP7_75t_R   43.470  31.860  A1=set_03_n A2=head_pointer_2_n B1=set_47_n B2=head_pointer_2 Y=head_set
spare   spare_ao_17_nand3   NAND3xp33_ASAP7_75t_R  45.252  31.050  A=send_status B=head_dsp C=head_set Y=status_set_n
spare   spare_ao_18_nand2a  NAND2xp5_ASAP7_75t_R   59.886  40.230  A=bypass_data_n B=status_set_n Y=bypass_data_or_set
spare   spare_ao_18_nand2b  NAND2xp5_ASAP7_75t_R   60.102  39.960  A=bypass_select_n B=status_set_n Y=bypass_select_or_set

# --------------------------------------------------------------------
# Rewired pins of the base: instance, master, pin, old net, new net
# --------------------------------------------------------------------

# kind  instance         master               pin  old net          new net
rewire  u_track._1630_   AO221x1_ASAP7_75t_R  A1   _237_            bypass_data_or_set
rewire  u_track._1630_   AO221x1_ASAP7_75t_R  A2   u_track._0594_   bypass_select_or_set
