==========================
CIIP Evaluator Algorithm
==========================

1 Design
========

Every candidate is evaluated by one fixed sequence of integer operations, which this chapter gives
bit-exactly. The planar prediction, the CIIP blend, the dequantizer and the inverse transform follow
ITU-T H.266 (Versatile video coding), so the reconstruction equals a decoder's for the levels
produced, with luma mapping, dependent quantization, scaling lists and the secondary and multiple
transforms off. The forward transform and the quantizer follow the encoder practice of the VVC test model,
and the rate is an estimate from level statistics. The reference model ``model/ciip_model.py``
implements each step as a separate function.

The sequence for a candidate is the following:

1. gather, substitute and filter the reference samples,
2. form the planar prediction and blend it with the merge prediction,
3. form the residual and apply the forward DCT-II,
4. quantize, then dequantize and apply the inverse DCT-II,
5. reconstruct and measure the SSD against the original,
6. estimate the rate from the levels and weight it with lambda.

The symbols used throughout are listed in the following table. The operator >> is an arithmetic
shift to the right (rounding toward minus infinity), and Clip3(a, b, v) limits v to the range a to b
as in the standard.

=========  ==================================================================
Symbol     Meaning
=========  ==================================================================
BitDepth   10
w, h       Width and height of the CU, 8 or 16
log2w      3 for w = 8, 4 for w = 16 (log2h likewise)
qp         QP of the descriptor, -12 to 63
qP         qp + 12, 0 to 75
per, rem   qP / 6 and qP mod 6
rect       (log2w + log2h) mod 2, 1 for 8x16 and 16x8
QROUND     Rounding offset of the quantizer in 1/512 (register QROUND)
=========  ==================================================================

2 Reference samples
===================

2.1 Availability
----------------

The reference samples are p[x][-1] for x = -1 to 2w - 1 and p[-1][y] for y = 0 to 2h - 1, taken from
the neighbour registers as CIIP Evaluator Interface section 5.2 describes. The descriptor's avail
field marks their availability in segments and takes the place of H.266 section 8.4.5.2.8 (Reference
sample availability marking process). Left samples in rows below the region are always unavailable.

2.2 Substitution
----------------

Unavailable samples are replaced as in H.266 section 8.4.5.2.9 (Reference sample substitution
process). When no sample is available, every sample is set to 1 << (BitDepth - 1) = 512. Otherwise
the samples are scanned from p[-1][2h - 1] up to p[-1][-1] and then from p[0][-1] to p[2w - 1][-1].
When p[-1][2h - 1] is unavailable it takes the first available sample of the scan. Every other
unavailable sample then takes the value of its predecessor in the scan.

2.3 Filtering
-------------

The substituted samples are always smoothed as in H.266 section 8.4.5.2.10 (Reference sample
filtering process), because the planar mode filters blocks of more than 32 samples and every CU here
has at least 64. The filtered samples pF are:

::

    pF[-1][-1]    = (p[-1][0] + 2 * p[-1][-1] + p[0][-1] + 2) >> 2
    pF[-1][y]     = (p[-1][y + 1] + 2 * p[-1][y] + p[-1][y - 1] + 2) >> 2     y = 0 .. 2h - 2
    pF[-1][2h - 1] = p[-1][2h - 1]
    pF[x][-1]     = (p[x - 1][-1] + 2 * p[x][-1] + p[x + 1][-1] + 2) >> 2     x = 0 .. 2w - 2
    pF[2w - 1][-1] = p[2w - 1][-1]

3 Planar prediction
===================

The intra prediction is the planar mode of H.266 section 8.4.5.2.11 (Specification of INTRA_PLANAR
intra prediction mode) on the filtered samples, for x = 0 to w - 1 and y = 0 to h - 1:

::

    predV[x][y] = ((h - 1 - y) * pF[x][-1] + (y + 1) * pF[-1][h]) << log2w
    predH[x][y] = ((w - 1 - x) * pF[-1][y] + (x + 1) * pF[w][-1]) << log2h
    planar[x][y] = (predV[x][y] + predH[x][y] + w * h) >> (log2w + log2h + 1)

The planar block is then filtered by position as in H.266 section 8.4.5.2.15 (Position-dependent
intra prediction sample filtering process), with the same filtered samples. For every block size
here nScale = (log2w + log2h - 2) >> 2 = 1, so only the first six rows and columns change:

::

    wT[y]       = 32 >> ((y << 1) >> 1)
    wL[x]       = 32 >> ((x << 1) >> 1)
    intra[x][y] = Clip3(0, 1023, (pF[-1][y] * wL[x] + pF[x][-1] * wT[y]
                                  + (64 - wL[x] - wT[y]) * planar[x][y] + 32) >> 6)

4 CIIP blend and residual
=========================

The intra weight follows H.266 section 8.5.6.7 (Weighted sample prediction process for combined merge
and intra prediction). The above neighbour counts as intra when avail bit [33] is 1 and the intra
flag of T[x + w - 1] is 1. The left neighbour counts as intra when avail bit [36] is 1 and the intra
flag of L[y + h - 1] is 1. The weight is 3 when both count, 2 when one counts and 1 when neither does.
The prediction and the residual are:

::

    pred[x][y]  = (wgt * intra[x][y] + (4 - wgt) * merge[x][y] + 2) >> 2
    resid[x][y] = org[x][y] - pred[x][y]

The residual lies between -1023 and 1023.

5 Forward transform
===================

5.1 Matrices
------------

The 16-point DCT-II matrix M16[k][n] (basis k, sample n) consists of rows 0, 4, 8 and so on up to 60
of the 64-point transformation matrix of H.266 section 8.7.4 (Transformation process for scaled
transform coefficients), first 16 entries of each. Its coefficients are given in the following table.

==  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
k   n=0  1    2    3    4    5    6    7    8    9    10   11   12   13   14   15
==  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
0   64   64   64   64   64   64   64   64   64   64   64   64   64   64   64   64
1   90   87   80   70   57   43   25   9    -9   -25  -43  -57  -70  -80  -87  -90
2   89   75   50   18   -18  -50  -75  -89  -89  -75  -50  -18  18   50   75   89
3   87   57   9    -43  -80  -90  -70  -25  25   70   90   80   43   -9   -57  -87
4   83   36   -36  -83  -83  -36  36   83   83   36   -36  -83  -83  -36  36   83
5   80   9    -70  -87  -25  57   90   43   -43  -90  -57  25   87   70   -9   -80
6   75   -18  -89  -50  50   89   18   -75  -75  18   89   50   -50  -89  -18  75
7   70   -43  -87  9    90   25   -80  -57  57   80   -25  -90  -9   87   43   -70
8   64   -64  -64  64   64   -64  -64  64   64   -64  -64  64   64   -64  -64  64
9   57   -80  -25  90   -9   -87  43   70   -70  -43  87   9    -90  25   80   -57
10  50   -89  18   75   -75  -18  89   -50  -50  89   -18  -75  75   18   -89  50
11  43   -90  57   25   -87  70   9    -80  80   -9   -70  87   -25  -57  90   -43
12  36   -83  83   -36  -36  83   -83  36   36   -83  83   -36  -36  83   -83  36
13  25   -70  90   -80  43   9    -57  87   -87  57   -9   -43  80   -90  70   -25
14  18   -50  75   -89  89   -75  50   -18  -18  50   -75  89   -89  75   -50  18
15  9    -25  43   -57  70   -80  87   -90  90   -87  80   -70  57   -43  25   -9
==  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

The 8-point matrix takes every second row of it, as the standard takes every eighth row of the
64-point matrix: M8[k][n] = M16[2k][n] for k, n = 0 to 7. Mw and Mh below stand for the matrix of w
and h points.

5.2 Row and column passes
-------------------------

The forward transform runs over the rows first and then over the columns, with the shifts of the VVC
test model:

::

    shift1 = log2w + 1
    shift2 = log2h + 6
    t[k][y]    = (sum over n of Mw[k][n] * resid[n][y] + (1 << (shift1 - 1))) >> shift1
    coef[k][v] = (sum over n of Mh[v][n] * t[k][n]     + (1 << (shift2 - 1))) >> shift2

Here coef[u][v] is the coefficient of horizontal frequency u and vertical frequency v. Both passes
stay within 16 bits without clipping (section 10).

6 Quantizer
===========

The quantizer is the scalar quantizer of the VVC test model with a programmable rounding offset.
The standard itself fixes only the dequantizer:

::

    scale  = QS[rect][rem]
    tshift = 15 - BitDepth - ((log2w + log2h) >> 1) - rect
    qbits  = 14 + per + tshift
    level  = sign(coef) * min((|coef| * scale + (QROUND << (qbits - 9))) >> qbits, 32767)

The scale table QS is given in the following table.

======  =====  =====  =====  =====  =====  =====
rect    rem=0  1      2      3      4      5
======  =====  =====  =====  =====  =====  =====
0       26214  23302  20560  18396  16384  14564
1       18396  16384  14564  13107  11651  10280
======  =====  =====  =====  =====  =====  =====

For 8x16 and 16x8 the table of rect = 1 is the square table three QP steps on (close to a division
by the square root of 2), and tshift is one less, which together scale the level by the square root of 2. This compensates the
forward transform, whose gain for these sizes differs from a power of 2 by that factor. qbits runs
from 15 to 28.

7 Dequantizer
=============

The levels are scaled as in H.266 section 8.7.3 (Scaling process for transform coefficients) with a
flat scaling factor m = 16:

::

    bdShift = BitDepth + rect + ((log2w + log2h) >> 1) - 5
    d[u][v] = Clip3(-32768, 32767, ((level[u][v] * 16 * LS[rect][rem] << per) + (1 << (bdShift - 1))) >> bdShift)

The level scale table LS is given in the following table.

======  =====  =====  =====  =====  =====  =====
rect    rem=0  1      2      3      4      5
======  =====  =====  =====  =====  =====  =====
0       40     45     51     57     64     72
1       57     64     72     80     90     102
======  =====  =====  =====  =====  =====  =====

8 Inverse transform and reconstruction
======================================

The inverse transform follows H.266 section 8.7.4 (Transformation process for scaled transform
coefficients). The columns are transformed first, the intermediate values are clipped to 16 bits,
and then the rows are transformed. The final shift is that of H.266 section 8.7.2 (Scaling and
transformation process), bdShift = 20 - BitDepth = 10.

::

    e[u][y]   = sum over v of Mh[v][y] * d[u][v]
    g[u][y]   = Clip3(-32768, 32767, (e[u][y] + 64) >> 7)
    r[x][y]   = sum over u of Mw[u][x] * g[u][y]
    res[x][y] = (r[x][y] + 512) >> 10
    rec[x][y] = Clip3(0, 1023, pred[x][y] + res[x][y])
    ssd       = sum over x, y of (org[x][y] - rec[x][y])^2

9 Rate estimate
===============

9.1 Scan
--------

The levels are read in coefficient groups of 4x4. The groups are ordered by the up-right diagonal scan
of H.266 section 6.5.3 (Up-right diagonal scan order array initialization process) over the group
grid of w / 4 by h / 4, and the positions inside each group by the same scan over 4x4. The scan index
of a level is 16 times its group's index plus its position in the group. For a 4x4 group the scan
visits the raster positions 0, 4, 1, 8, 5, 2, 12, 9, 6, 3, 13, 10, 7, 14, 11, 15 (raster position
4v + u).

9.2 Level statistics
--------------------

Each level is saturated to a magnitude m = min(abs(level), 255). The scan is walked in reverse, from the
highest index down to 0, with a Rice parameter k:

1. Before the first nonzero m nothing counts. The index of that first nonzero m is last, and
   N_POS = last + 1.
2. From there on, that coefficient included, every m counts as follows. An m of 0 adds 1 to N_SIG0.
   An m of 1 or more adds 1 to N_SIG. An m of 2 or more adds 1 to N_GT1.
3. An m of 3 or more also adds ((m - 3) >> k) + 1 + k to B_REM, and then k = min(k + 1, 4) when
   m > 3 << k.
4. k is 0 at the start of the walk and again at the start of every coefficient group that the walk
   enters.

9.3 Weighted rate and cost
--------------------------

The rate R uses the weights of registers RATE0 and RATE1:

::

    R     = W_ZERO                                           when every level is 0
    R     = W_BASE + W_POS * N_POS + W_SIG0 * N_SIG0 + W_SIG * N_SIG
            + W_GT1 * N_GT1 + W_REM * B_REM                  otherwise
    wrate = min((LAMBDA[qP] * R + 128) >> 8, 2^24 - 1)

The cost record carries ssd and wrate, and the cost of a candidate is ssd + wrate.

10 Word sizes
=============

The ranges of the intermediate values at BitDepth 10 are given in the following table. They follow
from the largest residual and the largest sums of absolute matrix coefficients, and they were
checked with the reference model.

==========================  =======================  ==============================================
Value                       Range                    Note
==========================  =======================  ==============================================
resid                       -1023 to 1023            11 bits signed
t, coef                     magnitude up to 32736    16 bits signed, no clipping needed
level                       magnitude up to 26189    The clamp at 32767 never acts
d                           -32768 to 32767          The clip acts at high QP (up to 43776 before it)
e                           magnitude below 2^25     26 bits signed
g                           -32768 to 32767          The clip acts for large coefficients
res                         magnitude up to 30080    16 bits signed
pred + res                  -30080 to 31103          17 bits signed before the clip
ssd                         up to 267,911,424        Below 2^28
N_POS, N_SIG, N_GT1         0 to 256                 9 bits
N_SIG0                      0 to 255                 8 bits
B_REM                       0 to 11,552              14 bits
R                           up to 3,141,855          22 bits with every weight at 255
LAMBDA[qP] * R + 128        below 2^38               Saturated to 24 bits after the shift
==========================  =======================  ==============================================
