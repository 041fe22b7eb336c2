# ===========================================================================
# settle_single_23.plan : settle change on release 2.3's spares
# ===========================================================================

# gate  name      kind      pins (signal: role+ or role-, new:role, or a new net)   near
#
# Release 2.2's function on release 2.3's spares. A gate whose kind names a spare takes
# that spare; near then names the role that its distance is reported from. The cuts and
# the named spares belong to release 2.3's final layout as make builds it (run 28).
# A role names the nets that carry one function in release 2.1 (eco/settle_single.py).
# new:role drives the role's root net with the changed function, and the role itself then
# means the root's old driver. Grades 1 to 3 are nested (a grade-1 joiner meets all three
# conditions), so raising a grade is a choice between two adjacent conditions.

# Single reference: exactly one of the four reference bits, r0 to r3. As in release 2.2,
# r0 is read inverted and r3 is formed again from its two registers.
# single = r3 ? none of r0 to r2 : exactly one of r0 to r2.
# Release 2.3's logic clusters hold inv_2, nand2_1 and nor2_1 within 80 um, where the
# larger kinds stand up to 200 um away, so the test is built of those three alone:
# two or more of r0 to r2 = r0 r1 | r2 (r0 | r1), one = any and not two, and the
# choice by r3 is a nand of nands. The gates are named, so that the test runs from the
# reference bits east toward the grades, 270 to 320 um away: single leaves on an inv_2
# beside it, which drives the buf_4 (keep) and the inv_4 (raise) of the full cluster
# c04, 120 um short of the grades.
gate  ab        spare_c245_nor2_1_0   A=reference_0-  B=reference_1-     Y=ab        near=reference_0
gate  any01     spare_c245_nand2_1_0  A=reference_0-  B=reference_1-     Y=any01     near=reference_0
gate  ab_n      spare_c245_inv_2_0    A=ab                               Y=ab_n      near=reference_0
gate  cab_n     spare_c245_nand2_1_1  A=reference_2+  B=any01            Y=cab_n     near=reference_0
gate  two       spare_c125_nand2_1_0  A=ab_n  B=cab_n                    Y=two       near=reference_0
gate  none012   spare_c125_nor2_1_0   A=any01  B=reference_2+            Y=none012   near=reference_0
gate  one012    spare_c152_nor2_1_0   A=none012  B=two                   Y=one012    near=reference_0
gate  first3_n  spare_c152_inv_2_0    A=first_3+                         Y=first3_n  near=first_3
gate  r3        spare_c257_nor2_1_0   A=first3_n  B=pending_3+           Y=r3        near=pending_3
gate  r3_n      spare_c257_inv_2_0    A=r3                               Y=r3_n      near=pending_3
gate  pick_none spare_c257_nand2_1_0  A=r3  B=none012                    Y=pick_none near=pending_3
gate  pick_one  spare_c257_nand2_1_1  A=r3_n  B=one012                   Y=pick_one  near=pending_3
gate  single    spare_c125_nand2_1_1  A=pick_none  B=pick_one            Y=single    near=reference_0
gate  keep_a    spare_c125_inv_2_0    A=single                           Y=keep_a    near=reference_0
gate  keep      spare_c04_buf_4_0     A=keep_a                           X=keep      near=grade1_0
gate  raise     spare_c04_inv_4_0     A=keep_a                           Y=raise     near=grade1_0

# The grades are nested, so grade 1 raised is grade2 & (grade1 | single) and grade 2
# raised is grade3 & (grade2 | single). Each branch takes the polarities that its
# comparators give. A family is cut at the stage of its chain (root 0) whose driver is
# strongest, so that the long wires to the cluster are driven by cells of drive 2 or
# more.
cut   grade2_0   2
cut   grade1_1   1
cut   grade2_1   0
cut   grade1_2   1
cut   grade1_3   1   local=40
cut   grade2_3   2   local=40

# Every half is placed by name, so that the clusters within 50 um of the grades (c168
# north, c112 south) go to the halves whose slack was least when they stood further
# off, and a half whose gate drives a long wire back to the loads ends on a drive-4
# cell of the full cluster c31 or c56. The full cluster c04 drives keep and raise.

# Branch 3, grade 2: grade3 & (grade2 | single) as a nand of nands, inverted
gate  b3_hold     spare_c112_nand2_1_0  A=grade2_3-  B=keep                    Y=b3_hold        near=grade2_3
gate  b3_not_3_8  spare_c112_nand2_1_1  A=grade3_3+  B=b3_hold                 Y=b3_not_3_8     near=grade2_3
gate  b3_3_8      spare_c112_inv_2_0    A=b3_not_3_8                           Y=new:grade2_3+  near=grade2_3

# Branch 2, grade 2: release 2.3's grade-2 net carries the inverted condition, and its
# grade-3 net of true polarity is formed from it, so the raised grade 2 reads the
# inverted grade 3 (grade3 & (grade2 | single) = not (not grade3 | not grade2 & not
# single)).
gate  b2_3_8_n    spare_c31_a21oi_1_0   A1=grade2_2-  A2=keep  B1=grade3_2-    Y=b2_3_8_n       near=grade2_2
gate  b2_3_8      spare_c31_inv_4_0     A=b2_3_8_n                             Y=new:grade2_2-  near=grade2_2

# Branch 2, grade 1: grade2 & (grade1 | single) as a nor of nors
gate  b2_either   spare_c112_nor2_1_0   A=grade1_2+  B=raise                   Y=b2_either      near=grade1_2
gate  b2_mid      spare_c280_nor2_1_0   A=grade2_2-  B=b2_either               Y=b2_mid         near=grade1_2
gate  b2_half     spare_c31_buf_4_0     A=b2_mid                               X=new:grade1_2+  near=grade1_2

# Branch 3, grade 1
gate  b3_either   spare_c31_or2_1_0     A=grade1_3+  B=raise                   X=b3_either      near=grade1_3
gate  b3_mid      spare_c511_nand2_1_0  A=grade2_3+  B=b3_either               Y=b3_mid         near=grade1_3
gate  b3_half     spare_c511_inv_2_0    A=b3_mid                               Y=new:grade1_3+  near=grade1_3

# Branch 0, grade 2
gate  b0_hold     spare_c168_nand2_1_0  A=grade2_0-  B=keep                    Y=b0_hold        near=grade2_0
gate  b0_not_3_8  spare_c168_nand2_1_1  A=grade3_0+  B=b0_hold                 Y=b0_not_3_8     near=grade2_0
gate  b0_3_8      spare_c168_inv_2_0    A=b0_not_3_8                           Y=new:grade2_0+  near=grade2_0

# Branch 0, grade 1
gate  b0_either   spare_c168_nor2_1_0   A=grade1_0+  B=raise                   Y=b0_either      near=grade1_0
gate  b0_half     spare_c398_nor2_1_0   A=grade2_0-  B=b0_either               Y=new:grade1_0+  near=grade1_0

# Branch 1, grade 2: not (grade3 & (grade2 | single)) as a nand of nands
gate  b1_hold     spare_c309_nand2_1_0  A=grade2_1-  B=keep                    Y=b1_hold        near=grade2_1
gate  b1_3_8      spare_c309_nand2_1_1  A=grade3_1+  B=b1_hold                 Y=new:grade2_1-  near=grade2_1

# Branch 1, grade 1
gate  b1_either   spare_c309_nor2_1_0   A=grade1_1+  B=raise                   Y=b1_either      near=grade1_1
gate  b1_mid      spare_c321_nor2_1_0   A=grade2_1-  B=b1_either               Y=b1_mid         near=grade1_1
gate  b1_half     spare_c56_buf_4_0     A=b1_mid                               X=new:grade1_1+  near=grade1_1
