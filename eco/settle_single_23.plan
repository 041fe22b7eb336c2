# ===========================================================================
# settle_single_23.plan : settle change on release 2.3's spares
# ===========================================================================

# gate  name      kind      pins (signal: role+ or role-, new:role, or a new net)   near
#
# Release 2.2's gates and cuts, each gate on the nearest free spare of its kind to the
# driver of its near role in release 2.3. Release 2.3 has no buf_2, so the one buffer of
# drive 2 becomes a buf_4.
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
# choice by r3 is a nand of nands. Both polarities leave on inv_2 cells.
gate  ab        nor2_1               A=reference_0-  B=reference_1-     Y=ab        near=reference_0
gate  any01     nand2_1              A=reference_0-  B=reference_1-     Y=any01     near=reference_0
gate  ab_n      inv_2                A=ab                               Y=ab_n      near=reference_0
gate  cab_n     nand2_1              A=reference_2+  B=any01            Y=cab_n     near=reference_0
gate  two       nand2_1              A=ab_n  B=cab_n                    Y=two       near=reference_0
gate  none012   nor2_1               A=any01  B=reference_2+            Y=none012   near=reference_0
gate  one012    nor2_1               A=none012  B=two                   Y=one012    near=reference_0
gate  first3_n  inv_2                A=first_3+                         Y=first3_n  near=reference_0
gate  r3        nor2_1               A=first3_n  B=pending_3+           Y=r3        near=reference_0
gate  r3_n      inv_2                A=r3                               Y=r3_n      near=reference_0
gate  pick_none nand2_1              A=r3  B=none012                    Y=pick_none near=reference_0
gate  pick_one  nand2_1              A=r3_n  B=one012                   Y=pick_one  near=reference_0
gate  single    nand2_1              A=pick_none  B=pick_one            Y=single    near=reference_0
gate  keep      inv_2                A=single                           Y=keep      near=reference_0
gate  raise     inv_2                A=keep                             Y=raise     near=reference_0

# The grades are nested, so grade 1 raised is grade2 & (grade1 | single) and grade 2
# raised is grade3 & (grade2 | single). Each branch takes the polarities that its
# comparators give and the spares nearest them. A family is cut at the stage of its
# chain (root 0) whose driver is strongest, so that the long wires to the cluster and
# back are driven by cells of drive 2 or more.
cut   grade2_0   3
cut   grade1_1   2
cut   grade2_1   0
cut   grade1_3   1   local=40
cut   grade2_3   2   local=40

# Branch 0
gate  b0_either   nor2_1               A=grade1_0+  B=raise                    Y=b0_either      near=grade1_0
gate  b0_half     nor2_1               A=grade2_0-  B=b0_either                Y=new:grade1_0+  near=grade1_0
gate  b0_hold     nand2_1              A=grade2_0-  B=keep                     Y=b0_hold        near=grade2_0
gate  b0_not_3_8  nand2_1              A=grade3_0+  B=b0_hold                  Y=b0_not_3_8     near=grade2_0
gate  b0_3_8      inv_2                A=b0_not_3_8                            Y=new:grade2_0+  near=grade2_0

# Branch 1
gate  b1_either   nor2_1               A=grade1_1+  B=raise                    Y=b1_either      near=grade1_1
gate  b1_mid      nor2_1               A=grade2_1-  B=b1_either                Y=b1_mid         near=grade1_1
gate  b1_half     buf_4                A=b1_mid                                X=new:grade1_1+  near=grade1_1
gate  b1_hold     nand2_1              A=grade2_1-  B=keep                     Y=b1_hold        near=grade2_1
gate  b1_mid_3_8  nand2_1              A=grade3_1+  B=b1_hold                  Y=b1_mid_3_8     near=grade2_1
gate  b1_3_8      buf_4                A=b1_mid_3_8                            X=new:grade2_1-  near=grade2_1

# Branch 2: release 2.3's grade-2 net carries the inverted condition, and its
# grade-3 net of true polarity is formed from it, so the raised grade 2 reads the
# inverted grade 3 (grade3 & (grade2 | single) = not (not grade3 | not grade2 & not
# single)). Each half ends on a drive-4 cell.
gate  b2_either   nor2_1               A=grade1_2+  B=raise                    Y=b2_either      near=grade1_2
gate  b2_mid      nor2_1               A=grade2_2-  B=b2_either                Y=b2_mid         near=grade1_2
gate  b2_half     buf_4                A=b2_mid                                X=new:grade1_2+  near=grade1_2
gate  b2_3_8_n    a21oi_1              A1=grade2_2-  A2=keep  B1=grade3_2-     Y=b2_3_8_n       near=grade2_2
gate  b2_3_8      inv_4                A=b2_3_8_n                              Y=new:grade2_2-  near=grade2_2

# Branch 3
gate  b3_either   or2_1                A=grade1_3+  B=raise                    X=b3_either      near=grade1_3
gate  b3_mid      nand2_1              A=grade2_3+  B=b3_either                Y=b3_mid         near=grade1_3
gate  b3_half     inv_2                A=b3_mid                                Y=new:grade1_3+  near=grade1_3
gate  b3_not_3_8  o21ai_1              A1=grade2_3+  A2=raise  B1=grade3_3+    Y=b3_not_3_8     near=grade2_3
gate  b3_3_8      inv_4                A=b3_not_3_8                            Y=new:grade2_3+  near=grade2_3
