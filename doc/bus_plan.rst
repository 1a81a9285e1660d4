==========================
ciip_eval Bus Plan
==========================

1 Buses
=======

The data of ``ciip_eval`` flow from west to east. The original and merge
macros stand in the west part of the south band, the datapath runs along the
north band from the front end through the transforms to the reconstruction
stage, and the reconstruction macros stand near the east edge. Descriptors,
commits and boundary samples travel the other way, from the east port and the
reconstruction stage to the sequencer and the neighbour store. Every long bus
is registered at each of its stations, so a hop between two stations is one
cycle, and no bus has a multicycle or false path.

The long buses named in the specification (section 6, Floorplan and long
buses) are listed in the following table with their width, direction and
clock gates. The width is that of the signals between the two units, valid
included.

============  ===================================================  ====  ==============  ======================
Bus           Payload                                              Bits  Direction       Gates
============  ===================================================  ====  ==============  ======================
stash         Four predicted samples, slot and beat index            51  west to east    ``g_blend``, ``g_mem``
reread        Original word of eight samples, every other cycle      81  west to east    ``g_mem``
reread_req    Buffer and word of the original re-read                11  east to west    ``g_mem``
desc          Descriptor at the command register                     65  east to west    ``g_port``, ``g_seq``
desc          Start fields to the neighbour store and front end      28  east to west    ``g_seq``, ``g_nbr``,
                                                                                         ``g_mem``
commit        Commit strobe and candidate slot                        4  east to west    ``g_port``, ``g_seq``,
                                                                                         ``g_nbr``
boundary      Reconstructed beat with slot, row and beat             51  east to west    ``g_mem``, ``g_nbr``
bnd_other     Six boundary samples of another mode a beat            61  east to west    ``g_port``, ``g_seq``,
                                                                                         ``g_nbr``
readout       Committed reconstruction word with its last flag       82  to the east     ``g_mem``, ``g_port``
me            Motion-estimation beat                                 97  north to south  ``g_port``
============  ===================================================  ====  ==============  ======================

The descriptor is 64 bits wide only at the command register. The sequencer
keeps 30 bits of it in the context of each candidate slot (QP 7, position 6,
size 2, tag 8, availability 7) and sends 28 bits of start fields to the
neighbour store and the front end. The commit moves only the 3-bit slot of the
winner and its strobe, because the boundary samples are already in the pending
boundary slots beside the planar predictor.

Each macro's read data is registered at the macro's pin edge and then travels
to the unit that uses it. The macro read buses are listed in the following
table. The wide memories keep eight 10-bit samples in 16-bit containers, so
80 of their 128 bits are read, and the top-line memories use 55 of their 64
bits for five samples and their intra flags.

============  ========================  ====  ==========================  ================================  ===========
Bus           Macros                    Bits  Capture register            Next stations                     Gate
============  ========================  ====  ==========================  ================================  ===========
org0 to org3  ``u_mem.g_org[0..3]``       80  ``cap_data``                front-end word, lane serializer   ``g_mem``
mrg0, mrg1    ``u_mem.g_mrg[0..1]``       80  ``cap_data``                front-end word, lane serializer   ``g_mem``
rec0, rec1    ``u_mem.g_rec[0..1]``       80  ``cap_data``                prediction prefetch buffer        ``g_mem``
line0 to 2    ``u_nbr.g_line[0..2]``      55  ``u_nbr.u_line.rd_q``       top-row registers                 ``g_nbr``
fwd0, fwd1    ``u_fwd.g_bank[0..1]``      64  ``u_fwd.u_col.fetch_bank``  column-pass accumulators          ``g_fwd``
inv0, inv1    ``u_inv.g_bank[0..1]``      64  ``u_inv.u_row.gather``      row-pass line                     ``g_inv``
level_low     ``u_rate.u_level_low``      64  ``u_rate.group_data``       not followed                      ``g_quant``
level_high    ``u_rate.u_level_high``     64  ``u_rate.group_data``       not followed                      ``g_quant``
============  ========================  ====  ==========================  ================================  ===========

The original macros' capture registers feed the re-read bus as well, and the
reconstruction macros' capture registers feed the read-out bus.

2 Stations
==========

A station is a bank of registers, or one macro, named as in the RTL. The
motion-estimation bus also counts its ports as stations, because its first
and last hops cross the die from and to the north and south edges. The
stations of every bus are given in the following table, in the order of the
data flow. The tables of sections 3 and 4 name them the same way.

==================================  ==================================================================
Station                             Registers
==================================  ==================================================================
``u_blend.stash_*``                 ``stash_data``, ``stash_rslot``, ``stash_k`` and the valid
``u_mem.stash_q_*``                 ``stash_q_valid``, ``stash_q_rslot``, ``stash_q_k``,
                                    ``stash_q_data``
``u_mem.g_rec.u_bank.wdata_q``      ``wdata_q``, ``addr_q``, ``ce_q``, ``we_q`` of both reconstruction
                                    banks
``u_mem.g_rec.u_bank.u_sram``       both reconstruction macros
``u_mem.g_org.u_bank.cap_data``     ``cap_data`` of the four original banks
``u_recon.u_org_fifo.store``        original prefetch buffer
``u_recon.j_org``                   original samples of the first reconstruction stage
``u_recon.a_org``                   original samples of the second reconstruction stage
``u_recon.ssd_*``                   ``ssd_ptr``, ``ssd_word_q``, ``ssd_out_q``
``u_mem.u_ssd_queue``               re-read request queue
``u_mem.g_org.u_bank.addr_q``       ``addr_q``, ``ce_q``, ``tag_q`` of the four original banks
``u_east.cmd_msg``                  command register and its valid
``u_seq.ctx_*``                     ``ctx_*`` of the eight candidate slots and ``slot_avail``
``u_seq.st_*``                      start fields, ``st_valid`` to ``st_avail``
``u_nbr.st_*``                      ``st_q`` and the start field copies ``st_*_q``
``u_fe_read.start_*``               ``start_q`` and ``start_*_q``
``u_seq.cm_*``                      ``cm_valid``, ``cm_cand``
``u_nbr.cm_*``                      ``cm_q``, ``cm_slot_q``, ``cm_*_q``, ``top_we_q``, ``left_we_q``,
                                    ``corner_row_we_q``, ``corner_col_we_q``, ``write_flag_q``
``u_nbr.top_q``                     neighbour registers ``top_q``, ``left_q``, ``corner_q``
``u_recon.rb_*``                    ``rb_valid``, ``rb_cand``, ``rb_row``, ``rb_beat``, ``rb_last``,
                                    ``rb_data``
``u_nbr.rb_*``                      ``rb_q`` and ``rb_*_q``
``u_nbr.pend_*``                    pending boundary slots ``pend_bottom_q``, ``pend_right_q``
``u_seq.bd_*``                      ``bd_valid``, ``bd_data`` and the header ``bh_*``
``u_nbr.bnd_*``                     boundary state ``bnd_*_q`` and ``bd_q``
``u_mem.g_rec.u_bank.cap_data``     ``cap_data`` of both reconstruction banks
``u_mem.u_rod_fifo.store``          read-out buffer
``u_east.rec_slice.entry``          reconstruction port register
``me_n_*``                          ports ``me_n_valid``, ``me_n_data``
``u_me_north.slice``                north motion-estimation slice
``u_me_middle.slice``               middle motion-estimation slice
``u_me_south.slice``                south motion-estimation slice
``me_s_*``                          ports ``me_s_valid``, ``me_s_data``
``u_mem.g_org[i].u_bank.u_sram``    original macro ``i``
``u_mem.g_org[i].u_bank.cap_data``  ``cap_data`` of original bank ``i``
``u_fe_read.org_word_q``            front-end original word
``u_fe_read.fe_org_data``           lane serializer output of the original
``u_mem.g_mrg[i].u_bank.u_sram``    merge macro ``i``
``u_mem.g_mrg[i].u_bank.cap_data``  ``cap_data`` of merge bank ``i``
``u_fe_read.mrg_word_q``            front-end merge word
``u_fe_read.fe_mrg_data``           lane serializer output of the merge prediction
``u_mem.g_rec[i].u_bank.u_sram``    reconstruction macro ``i``
``u_mem.g_rec[i].u_bank.cap_data``  ``cap_data`` of reconstruction bank ``i``
``u_recon.u_pred_fifo.store``       prediction prefetch buffer
``u_nbr.g_line[i].u_sram``          top-line macro ``i``
``u_nbr.u_line.rd_q``               top-line capture registers
``u_fwd.g_bank[i].u_rf``            forward transpose macro ``i``
``u_fwd.u_col.fetch_bank``          forward transpose capture
``u_fwd.u_col.work_*``              column-pass accumulators ``work_o``, ``work_c``, ``work_ee``,
                                    ``work_eo``
``u_inv.g_bank[i].u_rf``            inverse transpose macro ``i``
``u_inv.u_row.gather``              inverse row gather
``u_inv.u_row.line``                row-pass line
``u_rate.u_level_low``              level macro, low
``u_rate.u_level_high``             level macro, high
``u_rate.group_data``               level capture
==================================  ==================================================================

The commit bus has three hops, from the command register through the
sequencer's commit registers and the neighbour store's write registers to the
neighbour registers, one a cycle. The boundary of a candidate reaches its
pending slot in two hops, and the commit then moves it into the neighbour
registers in the third.

3 Hops in run R1
================

Run R1 (global route) is the global route of the third placement, from the
RTL of commit 0bac0ed, database
``build/flow/results/asap7/ciip_eval/p3/5_1_grt.odb``. It was measured at the
slow corner with parasitics estimated on the global route. The tables of
this section and the next were generated from the script's report by
``scripts/bus_plan_tables.py``. The design's worst
setup slack there is -174.7 ps, the same figure as the stage's own report,
which confirms that the script times the database as the flow does.

Every hop of run R1 is given in the following table. Hops are numbered along
each bus. Locations and lengths are in um, and the slack is the worst setup
slack in ps of all paths from the first station to the second.

============  ==================================  ==================================  ================  =========  ========  ======  =====
Hop           From                                To                                  Gates             From x, y   To x, y  Length  Slack
============  ==================================  ==================================  ================  =========  ========  ======  =====
stash 1       ``u_blend.stash_*``                 ``u_mem.stash_q_*``                 g_blend to g_mem    213, 38   220, 42      10    595
stash 2       ``u_mem.stash_q_*``                 ``u_mem.g_rec.u_bank.wdata_q``      g_mem               221, 42   341, 58     138     -1
stash 3       ``u_mem.g_rec.u_bank.wdata_q``      ``u_mem.g_rec.u_bank.u_sram``       g_mem               342, 58   369, 61      29    416
reread 1      ``u_mem.g_org.u_bank.cap_data``     ``u_recon.u_org_fifo.store``        g_mem                57, 20    43, 28      22    369
reread 2      ``u_recon.u_org_fifo.store``        ``u_recon.j_org``                   g_mem                44, 28   309, 40     277    233
reread 3      ``u_recon.j_org``                   ``u_recon.a_org``                   g_mem               310, 40   311, 42       3    525
reread_req 1  ``u_recon.ssd_*``                   ``u_mem.u_ssd_queue``               g_mem               213, 44   206, 43       8    369
reread_req 2  ``u_mem.u_ssd_queue``               ``u_mem.g_org.u_bank.addr_q``       g_mem               207, 43   102, 38     110    277
desc 1        ``u_east.cmd_msg``                  ``u_seq.ctx_*``                     g_port to g_seq     237, 90   226, 70      30    480
desc 2        ``u_seq.ctx_*``                     ``u_seq.st_*``                      g_seq               221, 59   208, 61      15    475
desc 3        ``u_seq.st_*``                      ``u_nbr.st_*``                      g_seq to g_nbr      210, 64  112, 114     147    330
desc 4        ``u_seq.st_*``                      ``u_fe_read.start_*``               g_seq to g_mem      208, 64   110, 44     118    364
commit 1      ``u_east.cmd_msg``                  ``u_seq.cm_*``                      g_port to g_seq     241, 80   196, 94      58     23
commit 2      ``u_seq.cm_*``                      ``u_nbr.cm_*``                      g_seq to g_nbr      197, 94  101, 131     133   -134
commit 3      ``u_nbr.cm_*``                      ``u_nbr.top_q``                     g_nbr              118, 140   88, 124      46      9
boundary 1    ``u_recon.rb_*``                    ``u_nbr.rb_*``                      g_mem to g_nbr      290, 66   198, 95     121    503
boundary 2    ``u_nbr.rb_*``                      ``u_nbr.pend_*``                    g_nbr               202, 96  150, 108      64    354
boundary 3    ``u_nbr.pend_*``                    ``u_nbr.top_q``                     g_nbr              151, 108   89, 123      77    154
bnd_other 1   ``u_east.cmd_msg``                  ``u_seq.bd_*``                      g_port to g_seq     218, 93   178, 98      46    234
bnd_other 2   ``u_seq.bd_*``                      ``u_nbr.bnd_*``                     g_seq to g_nbr      180, 98  126, 111      66    213
bnd_other 3   ``u_nbr.bnd_*``                     ``u_nbr.top_q``                     g_nbr              126, 112   89, 123      50    459
readout 1     ``u_mem.g_rec.u_bank.cap_data``     ``u_mem.u_rod_fifo.store``          g_mem               370, 20   392, 47      49    479
readout 2     ``u_mem.u_rod_fifo.store``          ``u_east.rec_slice.entry``          g_mem to g_port     392, 47   394, 62      16    427
me 1          ``me_n_*``                          ``u_me_north.slice``                port to g_port     214, 203   208, 26     183    158
me 2          ``u_me_north.slice``                ``u_me_middle.slice``               g_port              210, 26   207, 16      12    533
me 3          ``u_me_middle.slice``               ``u_me_south.slice``                g_port              208, 16    205, 7      11    555
me 4          ``u_me_south.slice``                ``me_s_*``                          g_port to port       206, 7    201, 0      12    330
org0 1        ``u_mem.g_org[0].u_bank.u_sram``    ``u_mem.g_org[0].u_bank.cap_data``  g_mem                16, 20    14, 20       3    654
org0 2        ``u_mem.g_org[0].u_bank.cap_data``  ``u_fe_read.org_word_q``            g_mem                15, 20    56, 25      46    558
org0 3        ``u_fe_read.org_word_q``            ``u_fe_read.fe_org_data``           g_mem                57, 25    86, 28      32    501
org1 1        ``u_mem.g_org[1].u_bank.u_sram``    ``u_mem.g_org[1].u_bank.cap_data``  g_mem                50, 20    52, 20       2    646
org1 2        ``u_mem.g_org[1].u_bank.cap_data``  ``u_fe_read.org_word_q``            g_mem                52, 20    56, 25       9    604
org1 3        ``u_fe_read.org_word_q``            ``u_fe_read.fe_org_data``           g_mem                57, 25    86, 28      32    501
org2 1        ``u_mem.g_org[2].u_bank.u_sram``    ``u_mem.g_org[2].u_bank.cap_data``  g_mem                64, 20    61, 20       3    655
org2 2        ``u_mem.g_org[2].u_bank.cap_data``  ``u_fe_read.org_word_q``            g_mem                62, 20    56, 25      12    681
org2 3        ``u_fe_read.org_word_q``            ``u_fe_read.fe_org_data``           g_mem                57, 25    86, 28      32    501
org3 1        ``u_mem.g_org[3].u_bank.u_sram``    ``u_mem.g_org[3].u_bank.cap_data``  g_mem                97, 20    99, 20       2    654
org3 2        ``u_mem.g_org[3].u_bank.cap_data``  ``u_fe_read.org_word_q``            g_mem               100, 20    56, 25      50    523
org3 3        ``u_fe_read.org_word_q``            ``u_fe_read.fe_org_data``           g_mem                57, 25    86, 28      32    501
mrg0 1        ``u_mem.g_mrg[0].u_bank.u_sram``    ``u_mem.g_mrg[0].u_bank.cap_data``  g_mem               111, 20   108, 19       4    652
mrg0 2        ``u_mem.g_mrg[0].u_bank.cap_data``  ``u_fe_read.mrg_word_q``            g_mem               109, 19   124, 15      19    612
mrg0 3        ``u_fe_read.mrg_word_q``            ``u_fe_read.fe_mrg_data``           g_mem               125, 15   135, 19      13    522
mrg1 1        ``u_mem.g_mrg[1].u_bank.u_sram``    ``u_mem.g_mrg[1].u_bank.cap_data``  g_mem               145, 20   125, 19      21    630
mrg1 2        ``u_mem.g_mrg[1].u_bank.cap_data``  ``u_fe_read.mrg_word_q``            g_mem               126, 19   124, 15       4    614
mrg1 3        ``u_fe_read.mrg_word_q``            ``u_fe_read.fe_mrg_data``           g_mem               125, 15   135, 19      13    522
rec0 1        ``u_mem.g_rec[0].u_bank.u_sram``    ``u_mem.g_rec[0].u_bank.cap_data``  g_mem               352, 20   349, 21       4    650
rec0 2        ``u_mem.g_rec[0].u_bank.cap_data``  ``u_recon.u_pred_fifo.store``       g_mem               350, 21   341, 24      12    425
rec1 1        ``u_mem.g_rec[1].u_bank.u_sram``    ``u_mem.g_rec[1].u_bank.cap_data``  g_mem               386, 20   388, 20       3    676
rec1 2        ``u_mem.g_rec[1].u_bank.cap_data``  ``u_recon.u_pred_fifo.store``       g_mem               389, 20   341, 24      51    551
line0 1       ``u_nbr.g_line[0].u_sram``          ``u_nbr.u_line.rd_q``               g_nbr               47, 166   59, 175      20    551
line0 2       ``u_nbr.u_line.rd_q``               ``u_nbr.top_q``                     g_nbr               60, 175   62, 133      44    142
line1 1       ``u_nbr.g_line[1].u_sram``          ``u_nbr.u_line.rd_q``               g_nbr               81, 166   84, 178      16    618
line1 2       ``u_nbr.u_line.rd_q``               ``u_nbr.top_q``                     g_nbr               85, 178   62, 133      68    182
line2 1       ``u_nbr.g_line[2].u_sram``          ``u_nbr.u_line.rd_q``               g_nbr               95, 166   92, 177      15    622
line2 2       ``u_nbr.u_line.rd_q``               ``u_nbr.top_q``                     g_nbr               92, 177   62, 133      75    163
fwd0 1        ``u_fwd.g_bank[0].u_rf``            ``u_fwd.u_col.fetch_bank``          g_fwd              180, 171  176, 180      13    716
fwd0 2        ``u_fwd.u_col.fetch_bank``          ``u_fwd.u_col.work_*``              g_fwd              177, 180  152, 160      46   -132
inv0 1        ``u_inv.g_bank[0].u_rf``            ``u_inv.u_row.gather``              g_inv              307, 171  306, 171       2    499
inv0 2        ``u_inv.u_row.gather``              ``u_inv.u_row.line``                g_inv              307, 171  329, 171      23    538
fwd1 1        ``u_fwd.g_bank[1].u_rf``            ``u_fwd.u_col.fetch_bank``          g_fwd              196, 171  198, 180      11    720
fwd1 2        ``u_fwd.u_col.fetch_bank``          ``u_fwd.u_col.work_*``              g_fwd              198, 180  152, 160      67   -159
inv1 1        ``u_inv.g_bank[1].u_rf``            ``u_inv.u_row.gather``              g_inv              324, 171  331, 172       9    559
inv1 2        ``u_inv.u_row.gather``              ``u_inv.u_row.line``                g_inv              332, 172  339, 171       9    607
level_low 1   ``u_rate.u_level_low``              ``u_rate.group_data``               g_quant            276, 182  279, 185       6    565
level_high 1  ``u_rate.u_level_high``             ``u_rate.group_data``               g_quant            242, 182  249, 177      12    557
============  ==================================  ==================================  ================  =========  ========  ======  =====

Four hops miss their setup time. Commit hop 2 misses by 134 ps. Its worst
path runs from ``u_seq.cm_cand`` to ``u_nbr.corner_row_we_q``, through 15
cells that select the committed slot's geometry and decode the corner-table
write enables after the 133 um crossing. The launching clock reaches
``u_seq.cm_cand`` through ``g_seq`` 605 ps after the edge at the ``clk``
port, and the capturing clock reaches the neighbour store through ``g_nbr``
after 495 ps, so 110 ps of skew works against the path. Stash hop 2 misses by
1 ps on the bank arbitration from ``stash_q_k`` to the reconstruction bank's
chip enable, with 122 ps of skew against it. The two forward hops 2 (-132 ps
and -159 ps) run inside the forward transform, from the transpose capture to
the column-pass accumulators, over 46 um and 67 um. Their paths were not
examined further.

The longest crossing is re-read hop 2, 277 um from the original prefetch
buffer, which the placer put beside the original macros, to the reconstruction
stage, with 233 ps of slack. The motion-estimation bus crosses the die in its
first hop, 183 um from the north edge to the north slice, because all three
slices were placed in the south band. That hop has 158 ps of slack within the
input budget of 330 ps.

Every macro's read data reaches its capture registers with at least 499 ps of
slack. The capture registers of the original and reconstruction macros and of
merge macro 0 stand within 5 um of the mean of their read pins. Those of merge
macro 1 are split. Of its 80 capture registers, 36 stand at its own pin edge
(x of about 146 um) and 44 in the channel on the far side of the merge pair
(x of 103 to 109 um), so the mean in the table lies over the pair and the far
group is reached across both macros. The placement does not yet hold each
macro's capture registers at its own pin edge.

The wire of every hop is given by layer in the following table, in percent of
the hop's wire length. Wire is the total length in um of the hop's nets, and
Ends is the number of endpoints reached.

============  ==  ==  ==  ==  ==  ==  ==  ======  ====  ====
Hop           M1  M2  M3  M4  M5  M6  M7    Wire  Nets  Ends
============  ==  ==  ==  ==  ==  ==  ==  ======  ====  ====
stash 1        0  35  36  30   0   0   0     598   145    50
stash 2        0  18  21  56   2   3   0   9,220   645   180
stash 3        0  11  14  22   3  49   0   6,008   573   180
reread 1       0  22  16   7   6  49   0  12,864   692   400
reread 2       0   7  11  39   4  38   0  13,575  1274    40
reread 3       0  58  42   0   0   0   0     211   121    40
reread_req 1   0  53  45   2   0   0   0     224    76    51
reread_req 2   0  23  18  31   1  26   0   1,638   293    40
desc 1         0  37  44  18   1   0   0   3,240   101   240
desc 2         0  42  51   7   0   0   0   1,870   346    15
desc 3         0  11  27  23  13  26   0   3,339    77    25
desc 4         0   9  21  25  17  28   0   2,191    37     8
commit 1       0  36  43  21   0   0   0   1,676   170     9
commit 2       0  22  39  26   4   9   0   6,716   635   240
commit 3       0  22  31  32   3  12   0  59,164  5881  1842
boundary 1     0  11  22  58   1   7   0   6,300   149    51
boundary 2     0  30  34  21   3  13   0   6,330   158  2480
boundary 3     0  22  26  33   3  15   0  41,538  7583  1770
bnd_other 1    0  28  33  27   4   9   0   4,305   225    69
bnd_other 2    0  14  38  18   6  24   0   8,238   792   347
bnd_other 3    0  18  25  37   4  16   0  25,587  3368  1770
readout 1      0  13  25   2  10  50   0   7,971   241   160
readout 2      0  16  84   0   0   0   0   1,668   585   160
me 1           0   1  37   2  58   0   2  17,820   300   196
me 2           0  25  73   2   0   0   0   1,594   496   196
me 3           0  28  71   2   0   0   0   1,475   496   196
me 4           0  21  36  18  21   4   0   1,516   486    97
org0 1         0  31  20  49   0   0   0     240    80    80
org0 2         0  15  18   4   5  58   0   4,339   240    80
org0 3         0  16  21   5   5  52   0   1,833   166    40
org1 1         0  16  27  57   0   0   0     172    80    80
org1 2         0  32  56   2  10   0   0   1,101   306    80
org1 3         0  16  21   5   5  52   0   1,833   166    40
org2 1         0  34  16  50   0   0   0     246    80    80
org2 2         0  38  45   9   8   0   0   1,302   240    80
org2 3         0  16  21   5   5  52   0   1,833   166    40
org3 1         0  27  14  59   0   0   0     178    80    80
org3 2         0  19  22   9   8  42   0   5,238   242    80
org3 3         0  16  21   5   5  52   0   1,833   166    40
mrg0 1         0  36  28  36   0   0   0     353    80    80
mrg0 2         0  24  26   6  11  33   0   2,466   160    80
mrg0 3         0  12  29   1  22  35   1   1,190   160    40
mrg1 1         0  14  20  15  12  37   3   2,650    80    80
mrg1 2         0  32  67   2   0   0   0     626   178    80
mrg1 3         0  12  29   1  22  35   1   1,190   160    40
rec0 1         0  31  30  39   0   0   0     297    80    80
rec0 2         0  11   8   5   5  71   0   4,576   161   320
rec1 1         0  18  28  54   0   0   0     227    80    80
rec1 2         0  13  11   4   4  67   0   4,649   160   320
line0 1        0   7  26  25  20  22   0   1,481    55    55
line0 2        0  16  38  22  13  11   0  14,835  1398   880
line1 1        0   6  55  17  23   0   0     876    55    55
line1 2        0  17  42  24  14   4   0  13,088  1377   880
line2 1        0  10  73  13   5   0   0     833    55    55
line2 2        0  18  42  23  13   4   0  13,280  1398   880
fwd0 1         0   8  69  18   5   0   0     833    64    64
fwd0 2         0  28  41  23   7   1   0  51,136  8415  1024
inv0 1         0  17  25  20  19  19   0   3,083   573   128
inv0 2         0  21  10  30  14  24   0   4,212   514   128
fwd1 1         0   7  71  10   9   3   0     770    64    64
fwd1 2         0  27  40  22   8   3   0  53,656  8400  1024
inv1 1         0  43  34  20   3   0   0   1,951   574   128
inv1 2         0  70  21   9   0   0   0   1,582   512   128
level_low 1    0  14  58  23   5   0   0     691    64    64
level_high 1   0   8  20  28  20  22   2   1,031    64    64
============  ==  ==  ==  ==  ==  ==  ==  ======  ====  ====

4 Hops in run R2
================

Run R2 is the global route of the fourth placement, from the frozen RTL of
commit 5a5959d, database ``build/flow/results/asap7/ciip_eval/base/5_1_grt.odb``,
measured as run R1 was. Its global route keeps M2 and M3 emptier than that
of run R1. The design's worst setup slack there is -128.7 ps. Three hops miss
setup: the commit hop into the top-row registers (-18.1 ps) and the forward
regfile fetch into the column accumulators of both banks (-27.8 and
-33.8 ps). Every other hop meets setup. The hops and their layers are given
in the following two tables, generated in the same way as those of
section 3.

============  ==================================  ==================================  ================  =========  ========  ======  =====
Hop           From                                To                                  Gates             From x, y   To x, y  Length  Slack
============  ==================================  ==================================  ================  =========  ========  ======  =====
stash 1       ``u_blend.stash_*``                 ``u_mem.stash_q_*``                 g_blend to g_mem    281, 48   286, 51       8    595
stash 2       ``u_mem.stash_q_*``                 ``u_mem.g_rec.u_bank.wdata_q``      g_mem               288, 51   345, 58      65    198
stash 3       ``u_mem.g_rec.u_bank.wdata_q``      ``u_mem.g_rec.u_bank.u_sram``       g_mem               346, 58   373, 61      31    350
reread 1      ``u_mem.g_org.u_bank.cap_data``     ``u_recon.u_org_fifo.store``        g_mem                57, 20    60, 32      15    450
reread 2      ``u_recon.u_org_fifo.store``        ``u_recon.j_org``                   g_mem                61, 32   313, 41     261    279
reread 3      ``u_recon.j_org``                   ``u_recon.a_org``                   g_mem               314, 41   316, 41       3    558
reread_req 1  ``u_recon.ssd_*``                   ``u_mem.u_ssd_queue``               g_mem               224, 45   194, 39      36    412
reread_req 2  ``u_mem.u_ssd_queue``               ``u_mem.g_org.u_bank.addr_q``       g_mem               195, 39   104, 39      92    258
desc 1        ``u_east.cmd_msg``                  ``u_seq.ctx_*``                     g_port to g_seq     243, 92   227, 71      36    484
desc 2        ``u_seq.ctx_*``                     ``u_seq.st_*``                      g_seq               223, 64   214, 67      12    398
desc 3        ``u_seq.st_*``                      ``u_nbr.st_*``                      g_seq to g_nbr      215, 69  124, 106     128    311
desc 4        ``u_seq.st_*``                      ``u_fe_read.start_*``               g_seq to g_mem      215, 70   117, 56     111    364
commit 1      ``u_east.cmd_msg``                  ``u_seq.cm_*``                      g_port to g_seq     242, 82   201, 85      44     23
commit 2      ``u_seq.cm_*``                      ``u_nbr.cm_*``                      g_seq to g_nbr      202, 85  108, 126     136     31
commit 3      ``u_nbr.cm_*``                      ``u_nbr.top_q``                     g_nbr              124, 135   94, 123      43    -18
boundary 1    ``u_recon.rb_*``                    ``u_nbr.rb_*``                      g_mem to g_nbr      299, 65   201, 75     107    546
boundary 2    ``u_nbr.rb_*``                      ``u_nbr.pend_*``                    g_nbr               209, 76  156, 109      87    424
boundary 3    ``u_nbr.pend_*``                    ``u_nbr.top_q``                     g_nbr              157, 109   95, 123      76    183
bnd_other 1   ``u_east.cmd_msg``                  ``u_seq.bd_*``                      g_port to g_seq     223, 95  181, 102      48    362
bnd_other 2   ``u_seq.bd_*``                      ``u_nbr.bnd_*``                     g_seq to g_nbr     182, 102  133, 112      60    206
bnd_other 3   ``u_nbr.bnd_*``                     ``u_nbr.top_q``                     g_nbr              136, 112   95, 123      52    430
readout 1     ``u_mem.g_rec.u_bank.cap_data``     ``u_mem.u_rod_fifo.store``          g_mem               371, 21   396, 47      51    522
readout 2     ``u_mem.u_rod_fifo.store``          ``u_east.rec_slice.entry``          g_mem to g_port     396, 47   398, 61      16    374
me 1          ``me_n_*``                          ``u_me_north.slice``                port to g_port     208, 205   206, 26     180    148
me 2          ``u_me_north.slice``                ``u_me_middle.slice``               g_port              207, 26   206, 17      11    535
me 3          ``u_me_middle.slice``               ``u_me_south.slice``                g_port              207, 16    206, 8      10    535
me 4          ``u_me_south.slice``                ``me_s_*``                          g_port to port       207, 8    201, 0      13    315
org0 1        ``u_mem.g_org[0].u_bank.u_sram``    ``u_mem.g_org[0].u_bank.cap_data``  g_mem                16, 20    14, 20       2    654
org0 2        ``u_mem.g_org[0].u_bank.cap_data``  ``u_fe_read.org_word_q``            g_mem                15, 20    58, 24      47    630
org0 3        ``u_fe_read.org_word_q``            ``u_fe_read.fe_org_data``           g_mem                59, 24   119, 26      62    534
org1 1        ``u_mem.g_org[1].u_bank.u_sram``    ``u_mem.g_org[1].u_bank.cap_data``  g_mem                50, 20    52, 20       3    661
org1 2        ``u_mem.g_org[1].u_bank.cap_data``  ``u_fe_read.org_word_q``            g_mem                53, 20    58, 24       9    670
org1 3        ``u_fe_read.org_word_q``            ``u_fe_read.fe_org_data``           g_mem                59, 24   119, 26      62    534
org2 1        ``u_mem.g_org[2].u_bank.u_sram``    ``u_mem.g_org[2].u_bank.cap_data``  g_mem                64, 20    60, 20       4    664
org2 2        ``u_mem.g_org[2].u_bank.cap_data``  ``u_fe_read.org_word_q``            g_mem                61, 20    58, 24       8    635
org2 3        ``u_fe_read.org_word_q``            ``u_fe_read.fe_org_data``           g_mem                59, 24   119, 26      62    534
org3 1        ``u_mem.g_org[3].u_bank.u_sram``    ``u_mem.g_org[3].u_bank.cap_data``  g_mem                97, 20    99, 20       2    654
org3 2        ``u_mem.g_org[3].u_bank.cap_data``  ``u_fe_read.org_word_q``            g_mem               100, 20    58, 24      46    611
org3 3        ``u_fe_read.org_word_q``            ``u_fe_read.fe_org_data``           g_mem                59, 24   119, 26      62    534
mrg0 1        ``u_mem.g_mrg[0].u_bank.u_sram``    ``u_mem.g_mrg[0].u_bank.cap_data``  g_mem               111, 20   109, 20       2    655
mrg0 2        ``u_mem.g_mrg[0].u_bank.cap_data``  ``u_fe_read.mrg_word_q``            g_mem               110, 20   149, 20      39    630
mrg0 3        ``u_fe_read.mrg_word_q``            ``u_fe_read.fe_mrg_data``           g_mem               150, 20   151, 25       7    716
mrg1 1        ``u_mem.g_mrg[1].u_bank.u_sram``    ``u_mem.g_mrg[1].u_bank.cap_data``  g_mem               145, 20   146, 20       2    660
mrg1 2        ``u_mem.g_mrg[1].u_bank.cap_data``  ``u_fe_read.mrg_word_q``            g_mem               147, 20   149, 20       1    742
mrg1 3        ``u_fe_read.mrg_word_q``            ``u_fe_read.fe_mrg_data``           g_mem               150, 20   151, 25       7    716
rec0 1        ``u_mem.g_rec[0].u_bank.u_sram``    ``u_mem.g_rec[0].u_bank.cap_data``  g_mem               356, 20   354, 21       4    668
rec0 2        ``u_mem.g_rec[0].u_bank.cap_data``  ``u_recon.u_pred_fifo.store``       g_mem               355, 21   345, 24      12    562
rec1 1        ``u_mem.g_rec[1].u_bank.u_sram``    ``u_mem.g_rec[1].u_bank.cap_data``  g_mem               390, 20   386, 21       5    653
rec1 2        ``u_mem.g_rec[1].u_bank.cap_data``  ``u_recon.u_pred_fifo.store``       g_mem               387, 21   345, 24      44    513
line0 1       ``u_nbr.g_line[0].u_sram``          ``u_nbr.u_line.rd_q``               g_nbr               47, 168   50, 168       3    571
line0 2       ``u_nbr.u_line.rd_q``               ``u_nbr.top_q``                     g_nbr               51, 168   66, 133      50    129
line1 1       ``u_nbr.g_line[1].u_sram``          ``u_nbr.u_line.rd_q``               g_nbr               80, 168   83, 168       4    610
line1 2       ``u_nbr.u_line.rd_q``               ``u_nbr.top_q``                     g_nbr               84, 168   66, 133      54    130
line2 1       ``u_nbr.g_line[2].u_sram``          ``u_nbr.u_line.rd_q``               g_nbr               94, 168   92, 168       3    615
line2 2       ``u_nbr.u_line.rd_q``               ``u_nbr.top_q``                     g_nbr               93, 168   66, 133      62    138
fwd0 1        ``u_fwd.g_bank[0].u_rf``            ``u_fwd.u_col.fetch_bank``          g_fwd              180, 173  164, 174      17    689
fwd0 2        ``u_fwd.u_col.fetch_bank``          ``u_fwd.u_col.work_*``              g_fwd              165, 174  152, 164      23    -28
inv0 1        ``u_inv.g_bank[0].u_rf``            ``u_inv.u_row.gather``              g_inv              311, 173  329, 175      20    456
inv0 2        ``u_inv.u_row.gather``              ``u_inv.u_row.line``                g_inv              330, 175  342, 175      12    550
fwd1 1        ``u_fwd.g_bank[1].u_rf``            ``u_fwd.u_col.fetch_bank``          g_fwd              197, 173  198, 173       1    696
fwd1 2        ``u_fwd.u_col.fetch_bank``          ``u_fwd.u_col.work_*``              g_fwd              198, 173  152, 164      56    -34
inv1 1        ``u_inv.g_bank[1].u_rf``            ``u_inv.u_row.gather``              g_inv              327, 173  344, 175      18    503
inv1 2        ``u_inv.u_row.gather``              ``u_inv.u_row.line``                g_inv              344, 175  351, 174       7    560
level_low 1   ``u_rate.u_level_low``              ``u_rate.group_data``               g_quant            278, 184  283, 188       8    555
level_high 1  ``u_rate.u_level_high``             ``u_rate.group_data``               g_quant            245, 184  261, 179      21    552
============  ==================================  ==================================  ================  =========  ========  ======  =====

============  ==  ==  ==  ==  ==  ==  ==  ======  ====  ====
Hop           M1  M2  M3  M4  M5  M6  M7    Wire  Nets  Ends
============  ==  ==  ==  ==  ==  ==  ==  ======  ====  ====
stash 1        0  23  24  29  10  14   0     517   147    50
stash 2        0  12  22  55   6   4   0   5,860   551   180
stash 3        0   9  13  27   4  47   0   6,181   552   180
reread 1       0  16  14  10   7  52   0  12,614   627   400
reread 2       0   5   9  26   7  52   1  13,348  1267    40
reread 3       0  57  29  14   0   0   0     224   129    40
reread_req 1   0  21  24  54   0   0   0     536    80    51
reread_req 2   0  14  22  13   4  45   2   1,701   251    40
desc 1         0  21  37  36   6   0   0   3,242   101   240
desc 2         0  31  48  17   3   2   0   2,021   353    15
desc 3         0   5  19  41  17  17   1   2,628    71    25
desc 4         0   5  17  33  23  23   0   2,064    39     8
commit 1       0  30  43  27   0   0   0   1,393   169     9
commit 2       0  19  32  33  10   6   0   6,435   675   240
commit 3       0  14  28  35   6  16   0  57,678  5930  1842
boundary 1     0   3   8  71   1  16   0   5,828   148    51
boundary 2     0  16  33  35  13   3   0   7,281   156  2480
boundary 3     0  17  23  34   5  22   0  40,497  7659  1770
bnd_other 1    0  18  29  34   7  11   0   4,232   197    69
bnd_other 2    0  15  35  19  11  20   0   9,272  1081   391
bnd_other 3    0  11  20  35   6  27   0  25,661  3474  1770
readout 1      0   8  23   3  13  52   0   7,201   242   160
readout 2      0  18  73   2   7   0   0   1,678   586   160
me 1           0   0   7   1  82   0   9  17,679   298   196
me 2           0  21  75   2   2   0   0   1,476   496   196
me 3           0  21  75   2   2   0   0   1,395   496   196
me 4           0  20  41  22  14   3   0   1,668   486    97
org0 1         0  26  16  58   0   0   0     233    80    80
org0 2         0  16  10   5   7  63   0   4,191   240    80
org0 3         0  10  19   8   5  57   0   3,422   182    40
org1 1         0  20  20  60   0   0   0     199    80    80
org1 2         0  38  31   9  22   0   0     902   240    80
org1 3         0  10  19   8   5  57   0   3,422   182    40
org2 1         0  26  12  62   0   0   0     309    80    80
org2 2         0  35  29  19  18   0   0   1,135   290    80
org2 3         0  10  19   8   5  57   0   3,422   182    40
org3 1         0  19  21  59   0   0   0     178    80    80
org3 2         0   7   9  10  12  61   1   4,549   240    80
org3 3         0  10  19   8   5  57   0   3,422   182    40
mrg0 1         0  43  16  41   0   0   0     205    80    80
mrg0 2         0  13  12   2  10  63   0   4,121   160    80
mrg0 3         0  19  68   2  10   0   0     766   160    40
mrg1 1         0  26  17  57   0   0   0     187    80    80
mrg1 2         0  42  57   1   0   0   0     356   160    80
mrg1 3         0  19  68   2  10   0   0     766   160    40
rec0 1         0  25  29  45   1   0   0     325    80    80
rec0 2         0  11  10   8   4  66   0   4,622   183   320
rec1 1         0  19  14  41   3  23   0     755    80    80
rec1 2         0  12  11   9   5  64   0   4,124   178   320
line0 1        0  12   7  42   8  30   2     469    55    55
line0 2        0   9  26  26  20  19   1  14,801  1370   880
line1 1        0  17  18  65   0   0   0     204    55    55
line1 2        0  11  31  28  21   9   0  12,885  1350   880
line2 1        0  19  20  57   3   0   0     174    55    55
line2 2        0  11  30  29  21   9   0  12,885  1370   880
fwd0 1         0   2  14  27  19  28  10   2,340    64    64
fwd0 2         0  19  38  28  11   5   0  52,703  8785  1024
inv0 1         0  17  21  22  15  26   0   3,147   572   128
inv0 2         0  31  18  30   5  16   0   2,345   567   128
fwd1 1         0   3  32   7  52   1   4   1,145    64    64
fwd1 2         0  18  36  27  11   7   0  55,479  8804  1024
inv1 1         0  19  27  44   9   0   0   2,245   573   128
inv1 2         0  50  26  24   0   0   0   1,416   528   128
level_low 1    0   5  54  35   6   0   0     707    64    64
level_high 1   0   2  13  51  16  16   2   1,693    64    64
============  ==  ==  ==  ==  ==  ==  ==  ======  ====  ====

============  ======  ==========  =========  ========  =========
Hop           Length  Horizontal  On M4, M6  Vertical  On M5, M7
============  ======  ==========  =========  ========  =========
stash 2           65          71         83        28         21
reread 2         261          83         94        17         47
reread_req 2      92          72         81        28         21
desc 3           128          63         92        37         49
desc 4           111          61         92        40         58
commit 1          44          57         47        43          0
commit 2         136          58         67        42         24
commit 3          43          65         78        34         18
boundary 1       107          90         97         9         11
boundary 2        87          54         70        46         28
boundary 3        76          73         77        28         18
bnd_other 1       48          63         71        36         19
bnd_other 2       60          54         72        46         24
bnd_other 3       52          73         85        26         23
readout 1         51          63         87        36         36
me 1             180           1        100        98         93
org0 2            47          84         81        17         41
org0 3            62          75         87        24         21
org1 3            62          75         87        24         21
org2 3            62          75         87        24         21
org3 2            46          78         91        22         59
org3 3            62          75         87        24         21
rec1 2            44          85         86        16         31
line0 2           50          54         83        47         45
line1 2           54          48         77        52         40
line2 2           62          49         78        51         41
fwd1 2            56          52         65        47         23
============  ======  ==========  =========  ========  =========


5 Hops in run R4
================

Run R4 is the first routed layout. It took the global route of run R3
through one pass of the detailed router and fill. The script timed the 65
hops on the extracted slow-corner parasitics (``BUS_SPEF``) with the routed
wires. Three hops miss setup and every other hop meets it. The following
table gives the three misses and the motion-estimation hop from the north
ports. The full table of the run was not kept.

============  ==================================  ==================================  =====
Hop           From                                To                                  Slack
============  ==================================  ==================================  =====
commit 3      ``u_nbr.cm_*``                      ``u_nbr.top_q``                       -14
fwd0 2        ``u_fwd.u_col.fetch_bank``          ``u_fwd.u_col.work_*``                 -6
fwd1 2        ``u_fwd.u_col.fetch_bank``          ``u_fwd.u_col.work_*``                -14
me 1          ``me_n_*``                          ``u_me_north.slice``                  136
============  ==================================  ==================================  =====

The same three hops missed in run R2 at global route, by 18, 28 and 34 ps.

6 Hops in run R7
================

Run R7 is the first routed layout of the current RTL and synthesis. It
took its global route through one pass of the detailed router and fill.
The script timed the 65 hops on the extracted slow-corner parasitics
(``BUS_SPEF``). Two hops miss setup, the regfile fetch into the column
accumulators of both forward banks (fwd0 2, -66 ps, and fwd1 2, -58 ps).
The commit hop into the top-row registers, which missed in run R4, meets
setup by 6 ps. The hops and their layers are given in the following
tables, generated from the script's report by
``scripts/bus_plan_tables.py``.

============  ==================================  ==================================  ================  =========  ========  ======  =====
Hop           From                                To                                  Gates             From x, y   To x, y  Length  Slack
============  ==================================  ==================================  ================  =========  ========  ======  =====
stash 1       ``u_blend.stash_*``                 ``u_mem.stash_q_*``                 g_blend to g_mem    208, 34   322, 44     125    541
stash 2       ``u_mem.stash_q_*``                 ``u_mem.g_rec.u_bank.wdata_q``      g_mem               323, 44   348, 59      39    231
stash 3       ``u_mem.g_rec.u_bank.wdata_q``      ``u_mem.g_rec.u_bank.u_sram``       g_mem               349, 59   373, 61      27    452
reread 1      ``u_mem.g_org.u_bank.cap_data``     ``u_recon.u_org_fifo.store``        g_mem                57, 20    36, 40      42    391
reread 2      ``u_recon.u_org_fifo.store``        ``u_recon.j_org``                   g_mem                37, 40   313, 41     278    323
reread 3      ``u_recon.j_org``                   ``u_recon.a_org``                   g_mem               314, 41   316, 42       3    533
reread_req 1  ``u_recon.ssd_*``                   ``u_mem.u_ssd_queue``               g_mem               213, 41   198, 40      15    100
reread_req 2  ``u_mem.u_ssd_queue``               ``u_mem.g_org.u_bank.addr_q``       g_mem               199, 41   102, 53     109    202
desc 1        ``u_east.cmd_msg``                  ``u_seq.ctx_*``                     g_port to g_seq     244, 87   232, 61      37    520
desc 2        ``u_seq.ctx_*``                     ``u_seq.st_*``                      g_seq               220, 54   209, 55      13    501
desc 3        ``u_seq.st_*``                      ``u_nbr.st_*``                      g_seq to g_nbr      211, 55  118, 109     147    423
desc 4        ``u_seq.st_*``                      ``u_fe_read.start_*``               g_seq to g_mem      215, 55   106, 54     110    561
commit 1      ``u_east.cmd_msg``                  ``u_seq.cm_*``                      g_port to g_seq     243, 73   217, 89      42    128
commit 2      ``u_seq.cm_*``                      ``u_nbr.cm_*``                      g_seq to g_nbr      218, 89  102, 127     153     16
commit 3      ``u_nbr.cm_*``                      ``u_nbr.top_q``                     g_nbr              112, 137   90, 127      31      6
boundary 1    ``u_recon.rb_*``                    ``u_nbr.rb_*``                      g_mem to g_nbr      289, 69   214, 79      86    533
boundary 2    ``u_nbr.rb_*``                      ``u_nbr.pend_*``                    g_nbr               222, 77  142, 125     128    416
boundary 3    ``u_nbr.pend_*``                    ``u_nbr.top_q``                     g_nbr              143, 125   91, 126      54    185
bnd_other 1   ``u_east.cmd_msg``                  ``u_seq.bd_*``                      g_port to g_seq     220, 95  185, 110      50    311
bnd_other 2   ``u_seq.bd_*``                      ``u_nbr.bnd_*``                     g_seq to g_nbr     186, 110  137, 118      58    236
bnd_other 3   ``u_nbr.bnd_*``                     ``u_nbr.top_q``                     g_nbr              133, 118   91, 126      51    357
readout 1     ``u_mem.g_rec.u_bank.cap_data``     ``u_mem.u_rod_fifo.store``          g_mem               374, 20   396, 50      51    541
readout 2     ``u_mem.u_rod_fifo.store``          ``u_east.rec_slice.entry``          g_mem to g_port     397, 50   397, 65      16    441
me 1          ``me_n_*``                          ``u_me_north.slice``                port to g_port     207, 205   208, 25     181    120
me 2          ``u_me_north.slice``                ``u_me_middle.slice``               g_port              209, 25   208, 15      11    546
me 3          ``u_me_middle.slice``               ``u_me_south.slice``                g_port              210, 15    208, 6      10    550
me 4          ``u_me_south.slice``                ``me_s_*``                          g_port to port       209, 6    201, 0      14    362
org0 1        ``u_mem.g_org[0].u_bank.u_sram``    ``u_mem.g_org[0].u_bank.cap_data``  g_mem                16, 20    14, 20       3    651
org0 2        ``u_mem.g_org[0].u_bank.cap_data``  ``u_fe_read.org_word_q``            g_mem                15, 20    68, 18      54    542
org0 3        ``u_fe_read.org_word_q``            ``u_fe_read.fe_org_data``           g_mem                68, 18   116, 18      48    451
org1 1        ``u_mem.g_org[1].u_bank.u_sram``    ``u_mem.g_org[1].u_bank.cap_data``  g_mem                50, 20    52, 20       2    653
org1 2        ``u_mem.g_org[1].u_bank.cap_data``  ``u_fe_read.org_word_q``            g_mem                53, 20    68, 18      16    576
org1 3        ``u_fe_read.org_word_q``            ``u_fe_read.fe_org_data``           g_mem                68, 18   116, 18      48    451
org2 1        ``u_mem.g_org[2].u_bank.u_sram``    ``u_mem.g_org[2].u_bank.cap_data``  g_mem                64, 20    61, 20       3    658
org2 2        ``u_mem.g_org[2].u_bank.cap_data``  ``u_fe_read.org_word_q``            g_mem                62, 20    68, 18       7    593
org2 3        ``u_fe_read.org_word_q``            ``u_fe_read.fe_org_data``           g_mem                68, 18   116, 18      48    451
org3 1        ``u_mem.g_org[3].u_bank.u_sram``    ``u_mem.g_org[3].u_bank.cap_data``  g_mem                97, 20    99, 19       2    654
org3 2        ``u_mem.g_org[3].u_bank.cap_data``  ``u_fe_read.org_word_q``            g_mem               100, 19    68, 18      34    497
org3 3        ``u_fe_read.org_word_q``            ``u_fe_read.fe_org_data``           g_mem                68, 18   116, 18      48    451
mrg0 1        ``u_mem.g_mrg[0].u_bank.u_sram``    ``u_mem.g_mrg[0].u_bank.cap_data``  g_mem               111, 20   108, 19       4    655
mrg0 2        ``u_mem.g_mrg[0].u_bank.cap_data``  ``u_fe_read.mrg_word_q``            g_mem               109, 19   139, 16      32    618
mrg0 3        ``u_fe_read.mrg_word_q``            ``u_fe_read.fe_mrg_data``           g_mem               140, 16   152, 18      14    572
mrg1 1        ``u_mem.g_mrg[1].u_bank.u_sram``    ``u_mem.g_mrg[1].u_bank.cap_data``  g_mem               145, 20   140, 19       5    655
mrg1 2        ``u_mem.g_mrg[1].u_bank.cap_data``  ``u_fe_read.mrg_word_q``            g_mem               141, 19   139, 16       5    635
mrg1 3        ``u_fe_read.mrg_word_q``            ``u_fe_read.fe_mrg_data``           g_mem               140, 16   152, 18      14    572
rec0 1        ``u_mem.g_rec[0].u_bank.u_sram``    ``u_mem.g_rec[0].u_bank.cap_data``  g_mem               356, 20   354, 20       3    662
rec0 2        ``u_mem.g_rec[0].u_bank.cap_data``  ``u_recon.u_pred_fifo.store``       g_mem               355, 20   346, 23      11    558
rec1 1        ``u_mem.g_rec[1].u_bank.u_sram``    ``u_mem.g_rec[1].u_bank.cap_data``  g_mem               390, 20   392, 20       2    668
rec1 2        ``u_mem.g_rec[1].u_bank.cap_data``  ``u_recon.u_pred_fifo.store``       g_mem               393, 20   346, 23      50    632
line0 1       ``u_nbr.g_line[0].u_sram``          ``u_nbr.u_line.rd_q``               g_nbr               46, 168   78, 176      40    657
line0 2       ``u_nbr.u_line.rd_q``               ``u_nbr.top_q``                     g_nbr               79, 176   60, 141      54    166
line1 1       ``u_nbr.g_line[1].u_sram``          ``u_nbr.u_line.rd_q``               g_nbr               80, 168   83, 177      13    654
line1 2       ``u_nbr.u_line.rd_q``               ``u_nbr.top_q``                     g_nbr               84, 177   60, 141      60    150
line2 1       ``u_nbr.g_line[2].u_sram``          ``u_nbr.u_line.rd_q``               g_nbr               94, 168   91, 178      13    654
line2 2       ``u_nbr.u_line.rd_q``               ``u_nbr.top_q``                     g_nbr               92, 178   60, 141      68    153
fwd0 1        ``u_fwd.g_bank[0].u_rf``            ``u_fwd.u_col.fetch_bank``          g_fwd              179, 173  180, 173       1    676
fwd0 2        ``u_fwd.u_col.fetch_bank``          ``u_fwd.u_col.work_*``              g_fwd              181, 173  158, 158      37    -66
inv0 1        ``u_inv.g_bank[0].u_rf``            ``u_inv.u_row.gather``              g_inv              311, 173  338, 180      34    557
inv0 2        ``u_inv.u_row.gather``              ``u_inv.u_row.line``                g_inv              339, 180  347, 176      11    514
fwd1 1        ``u_fwd.g_bank[1].u_rf``            ``u_fwd.u_col.fetch_bank``          g_fwd              196, 173  196, 172       1    676
fwd1 2        ``u_fwd.u_col.fetch_bank``          ``u_fwd.u_col.work_*``              g_fwd              197, 172  158, 158      53    -58
inv1 1        ``u_inv.g_bank[1].u_rf``            ``u_inv.u_row.gather``              g_inv              328, 173  339, 175      13    563
inv1 2        ``u_inv.u_row.gather``              ``u_inv.u_row.line``                g_inv              340, 175  344, 174       5    594
level_low 1   ``u_rate.u_level_low``              ``u_rate.group_data``               g_quant            278, 184  279, 187       5    566
level_high 1  ``u_rate.u_level_high``             ``u_rate.group_data``               g_quant            244, 184  248, 177      10    560
============  ==================================  ==================================  ================  =========  ========  ======  =====

============  ==  ==  ==  ==  ==  ==  ==  ======  ====  ====
Hop           M1  M2  M3  M4  M5  M6  M7    Wire  Nets  Ends
============  ==  ==  ==  ==  ==  ==  ==  ======  ====  ====
stash 1        0   5   8  65   2  21   0   6,475   171    51
stash 2        0  17  27  31  10  14   0   4,507   551   180
stash 3        0   7  11  25   4  53   0   5,511   564   180
reread 1       0  14  14   6  10  57   0  12,649   615   400
reread 2       0   5   8  21   3  64   0  13,026  1237    40
reread 3       0  55  30  16   0   0   0     228   118    40
reread_req 1   0  28  43  28   0   0   0   1,005   239    56
reread_req 2   0   9  20  13  15  44   0   2,190   253    40
desc 1         0  19  41  29  11   0   0   3,014    92   240
desc 2         0  39  40  19   1   2   0   1,645   334    15
desc 3         0   5  20  35  19  21   0   2,853    79    26
desc 4         0   5  17  34  22  23   0   1,783    39     8
commit 1       0  28  48  22   3   0   0   1,336   166     4
commit 2       0  18  30  32   6  15   0   6,408   702   240
commit 3       0  13  30  31   7  18   0  55,549  5823  1842
boundary 1     0   3   9  72   4  11   0   4,439   128    51
boundary 2     0  13  36  40   9   2   0   9,792   227  2480
boundary 3     0  16  25  29   5  25   0  36,833  7554  1770
bnd_other 1    0  15  32  40  12   0   0   4,822   207    75
bnd_other 2    0  16  29  28  17  10   1  12,480  1405   400
bnd_other 3    0  10  20  31   8  31   0  26,080  3455  1770
readout 1      0   8  21   4  15  53   0   8,005   243   160
readout 2      0  15  69   2  15   0   0   1,735   519   160
me 1           0   0  11   1  80   0   8  17,800   299   196
me 2           0  17  77   2   4   0   0   1,443   399   196
me 3           0  24  71   3   2   0   0   1,468   506   196
me 4           0  15  31  35  15   5   0   1,721   390    97
org0 1         0  23  19  58   0   0   0     247    80    80
org0 2         0  15  10   4   8  63   0   5,174   240    80
org0 3         0  12  16  11   9  52   0   2,770   247    40
org1 1         0  13  15  72   0   0   0     201    80    80
org1 2         0  34  23   6  13  23   0   1,975   240    80
org1 3         0  12  16  11   9  52   0   2,770   247    40
org2 1         0  21  16  63   0   0   0     232    80    80
org2 2         0  31  23  11  12  22   0   2,035   240    80
org2 3         0  12  16  11   9  52   0   2,770   247    40
org3 1         0  17  22  61   0   0   0     196    80    80
org3 2         0  14   9   4   9  63   0   5,323   240    80
org3 3         0  12  16  11   9  52   0   2,770   247    40
mrg0 1         0  21  31  49   0   0   0     322    80    80
mrg0 2         0  16  14   4   5  62   0   3,099   160    80
mrg0 3         0  12  37   7   9  35   0   1,124   177    40
mrg1 1         0   3   4  12  25  55   1     881    80    80
mrg1 2         0  20  47   2   5  26   0     733   181    80
mrg1 3         0  12  37   7   9  35   0   1,124   177    40
rec0 1         0  26  34  40   0   0   0     320    80    80
rec0 2         0   8   7   7   5  73   0   4,440   161   320
rec1 1         0  22  36  42   0   0   0     249    80    80
rec1 2         0   6   8   7   4  75   0   4,431   160   320
line0 1        0   2   8  12  16  61   1   2,448    55    55
line0 2        0  10  26  26  22  14   2  13,926  1392   880
line1 1        0   7  71  16   6   0   0     702    55    55
line1 2        0  10  27  27  21  13   2  13,559  1379   880
line2 1        0   7  73  14   6   0   0     698    55    55
line2 2        0  10  26  27  22  12   2  13,609  1392   880
fwd0 1         0   3  23  12  47   4  12   1,545    64    64
fwd0 2         0  16  36  25  17   6   0  61,334  9531  1024
inv0 1         0  14  17  26  14  28   0   3,580   557   128
inv0 2         0  35  31  31   3   1   0   1,904   501   128
fwd1 1         0   2  25  11  58   2   3   1,386    64    64
fwd1 2         0  16  36  24  17   7   0  61,861  9538  1024
inv1 1         0  24  30  34  10   2   0   2,295   543   128
inv1 2         0  48  31  20   0   2   0   1,207   476   128
level_low 1    0   5  51  24  17   2   1     824    64    64
level_high 1   0   6  13  28  36  10   6     763    64    64
============  ==  ==  ==  ==  ==  ==  ==  ======  ====  ====

============  ======  ==========  =========  ========  =========
Hop           Length  Horizontal  On M4, M6  Vertical  On M5, M7
============  ======  ==========  =========  ========  =========
stash 1          125          91         95        10         20
reread 1          42          77         82        24         42
reread 2         278          90         94        11         27
reread_req 2     109          66         86        35         43
desc 3           147          61         92        39         49
desc 4           110          62         92        39         56
commit 1          42          50         44        51          6
commit 2         153          65         72        36         17
boundary 1        86          86         97        13         31
boundary 2       128          55         76        45         20
boundary 3        54          70         77        30         17
bnd_other 1       50          55         73        44         27
bnd_other 2       58          54         70        47         38
bnd_other 3       51          72         86        28         29
readout 1         51          65         88        36         42
me 1             181           1        100        99         89
org0 2            54          82         82        18         44
org0 3            48          75         84        25         36
org1 3            48          75         84        25         36
org2 3            48          75         84        25         36
org3 3            48          75         84        25         36
rec1 2            50          88         93        12         33
line0 1           40          75         97        25         68
line0 2           54          50         80        50         48
line1 2           60          50         80        50         46
line2 2           68          49         80        50         48
fwd1 2            53          47         66        53         32
============  ======  ==========  =========  ========  =========


7 Layers
========

The specification (section 6) puts horizontal runs on M4 in the channels and
on M6 over the macros, and vertical runs on M5 and M7, which leaves M2 and M3
to local wiring. The flow routes signals on M2 to M7 and gives the bus nets no layer
range of their own, so the global router chose every layer in run R1.

The following table compares the planned layers with run R1 for the hops of 40 um and
more. Horizontal and Vertical give the share of the hop's wire on horizontal
layers (M2, M4, M6) and on vertical layers (M1, M3, M5, M7). On M4, M6 and On
M5, M7 give the part of that wire on the planned layers, in percent.

============  ======  ==========  =========  ========  =========
Hop           Length  Horizontal  On M4, M6  Vertical  On M5, M7
============  ======  ==========  =========  ========  =========
stash 2          138          77         77        23          9
reread 2         277          84         92        15         27
reread_req 2     110          80         71        19          5
desc 3           147          60         82        40         32
desc 4           118          62         85        38         45
commit 1          58          57         37        43          0
commit 2         133          57         61        43          9
commit 3          46          66         67        34          9
boundary 1       121          76         86        23          4
boundary 2        64          64         53        37          8
boundary 3        77          70         69        29         10
bnd_other 1       46          64         56        37         11
bnd_other 2       66          56         75        44         14
bnd_other 3       50          71         75        29         14
readout 1         49          65         80        35         29
me 1             183           3         67        97         62
org0 2            46          77         81        23         22
org3 2            50          70         73        30         27
rec1 2            51          84         85        15         27
line0 2           44          49         67        51         25
line1 2           68          45         62        56         25
line2 2           75          45         60        55         24
fwd0 2            46          52         46        48         15
fwd1 2            67          52         48        48         17
============  ======  ==========  =========  ========  =========

Weighted by wire length over these 24 hops, 65% of the horizontal wire lies
on M4 or M6 and 21% of the vertical wire on M5 or M7. The horizontal plan is
mostly followed, and the rest of the horizontal wire is on M2. Vertical wire
stays mostly on M3, and M7 carries 0.1% of the wire (at most 3% of any hop).
The one long vertical run, motion-estimation hop 1, lies 58% on M5, as
planned. Until the bus nets get a layer range, the planned layers are a
description of intent, and the measured ones are those of the table.

8 Measurement
=============

The table is written by ``scripts/bus_plan.tcl``, which is run from the
repository root as follows::

    BUS_DB=build/flow/results/asap7/ciip_eval/p3/5_1_grt.odb \
    REPORTS_DIR=build/flow/reports/asap7/ciip_eval/p3 \
    openroad -no_init -threads 2 -exit scripts/bus_plan.tcl

The script loads the database through the flow's own loader with both corners
and the functional constraints, with the clock tree taken as built and every
clock propagated. It estimates parasitics on the global route, or reads the
SPEF named by ``BUS_SPEF``. ``BUS_CORNER`` selects the corner (slow by
default) and ``BUS_ONLY`` a list of buses. The report goes to
``bus_plan_CORNER.txt`` in the reports folder.

For each hop the script times every path from the registers of the first
station to those of the second at the chosen corner and reports the worst
setup slack of all of them, control paths included. Endpoints on scan inputs
are left out, because a scan chain can run from one station into the next. A
station that ends a hop carries on into the next hop with only the registers
that the hop reached, so each macro's bus follows its own capture registers.
A location is the mean centre of the pins that start the hop (register
outputs or macro read pins) or end it (register and macro inputs). The length
is the Manhattan distance between the two means. A mean can lie between the
groups of a split station, as for merge macro 1, so a short length does not
prove that a station is compact.

The nets of a hop are those of the pins that lie both in the fan-out of the
first station and in the fan-in of the endpoints reached. A net's length on
each layer comes from its routed wire where it has one, and otherwise from its
global-route guides, each guide counting its long side less its short side.

The script stops with an error, and writes no table, when a station matches no
cell, when the database or the SPEF does not exist, when a hop has no timed
path, or when a net has neither a wire nor guides. It was seen to fail on each
of the following inputs.

=============================================  =====================================================
Input                                          Message
=============================================  =====================================================
Database of an older RTL without ``j_org``     ``[ERROR FLW-0078] station u_recon.j_org is missing
                                               from the netlist: nothing matches u_recon.j_org*``
Database path that does not exist              ``[ERROR FLW-0071] database ... does not exist``
SPEF path that does not exist                  ``[ERROR FLW-0073] parasitics ... do not exist``
Script copy with stash hop 1 reversed          ``[ERROR FLW-0079] stash: no timed path from
                                               u_mem.stash_q_* to u_blend.stash_*``
=============================================  =====================================================

9 Not measured
==============

The following were not measured in run R1:

1. Hold slack, and setup at the fast corner. The script times the fast corner
   with ``BUS_CORNER=fast`` but was not run so.
2. Detailed routing. The layers of run R1 come from the global-route guides,
   whose lengths are estimates, since overlapping guides count twice and a
   guide of one routing cell counts nothing. The decoding of routed wires was
   checked only on the routed stand-in database of the flow tests, where the
   decoded length of 1,208 nets was 1.1% above their guide length.
3. Extracted parasitics. The slack rests on the global-route estimate.
4. The port hops of the west and east interfaces. The port budgets of the
   functional constraints cover them, and only the motion-estimation bus has
   its ports in the table.
5. The data bits alone. The slack of a hop includes the enables, the bank
   arbitration and the decodes between its two stations, as the commit and
   stash hops 2 show.
6. The rate walk after the level capture register, and crosstalk on any bus.

The cycle count of each bus against the latency budget is not derived here.
The testbench measures the candidate latency and the commit loop.
