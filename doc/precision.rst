Estimator precision
===================

The estimator works on 8-bit luminance from the pyramid to the gradients. It
widens to 10-bit derivatives and exact 32-bit window sums, and solves the 2x2
system in block floating point with 15-bit mantissas and a 16-bit reciprocal.
The arithmetic itself is fixed in :doc:`estimator`. This note gives the width
of every stage, the published results that these widths rest on, and how far
our fixed-point estimate lies from a floating-point version of the same
algorithm.

Word lengths
------------

All widths below are the largest that the arithmetic can produce, not the
largest seen in a scene.

=====================  ===================================  ===================
stage                  value                                width
=====================  ===================================  ===================
input                  pixel ``p``                          12 bits unsigned
luminance              ``p >> 4``, pyramid rows, partials   8 bits unsigned
warp                   ``S`` at level 0 (levels 1 and 2)    24 (20) bits unsigned
warp                   ``I12`` (``I9``)                     12 (9) bits unsigned
correction             ``g * I12``                          28 bits unsigned
correction             ``C12`` (``W9``)                     12 (9) bits unsigned
derivatives            ``Ix``, ``Iy``                       9 bits signed
derivatives            ``It``                               10 bits signed
products               ``Ix * It`` with weight 4            20 bits signed
window sums            ``Sxx`` .. ``Syt``                   32 bits signed
solver inputs          ``a``, ``c``                         15 bits unsigned
solver inputs          ``e``                                16 bits signed
solver inputs          ``bx``, ``by`` (clamped)             18 bits signed
solver                 ``det``                              30 bits unsigned
solver                 ``nx``, ``ny``                       34 bits signed
reciprocal             mantissa ``m``                       16 bits unsigned
reciprocal             ``SEED`` (64 entries), ``r1``        16 bits unsigned
reciprocal             ``t``                                25 bits signed
reciprocal             ``r0 * t``                           41 bits signed
step                   ``nx * r1``                          50 bits signed
step                   ``sx_step``, ``sy_step``             11 bits signed
displacement           ``dx``, ``dy`` (8 fraction bits)     16 bits signed
tracker                ``e``                                13 bits signed
tracker                ``Se``                               19 bits signed
tracker                ``Sew``                              27 bits signed
=====================  ===================================  ===================

A few of these need a word of explanation. ``Sxy`` can never exceed
``sqrt(Sxx * Syy)``, so ``|e|`` stays within the 15-bit diagonal, and only the
floor of a negative value can reach ``-2^15``. The right-hand sides are clamped
to 18 bits. Where the two gradients are not correlated that still allows a step
of at least four pixels of the level, twice the step limit. The sums are kept exact:
with 1,024 samples and weights up to 4, the largest sum stays below ``2^29``,
so no bit is dropped before the solver.

Why these widths
----------------

"Real Time Optical Flow Processing System", section 3.1, describes a pipelined
Lucas-Kanade system whose bit depth grows along the pipeline. For a
high-precision build it uses 8 bits in the first two stages (frame grabbing and
Gaussian smoothing), 12 bits for the temporal filter and the derivatives, 24
bits for the least-squares matrices and a 25-bit floating-point unit for the
solve, and it notes that a cheaper variant also gave good results. Section 5 of
the same paper reports 18.30 degrees of mean angular error on the Yosemite
sequence for the hardware against 15.91 degrees for a double-precision software
version, and less than 5% speed error on sinusoidal gratings. Section 2,
equation (3), adds a small constant to the diagonal of the matrix so that an
edge-only region still yields its normal velocity, which is our ``ALPHA``.

"Implementación en hardware reconfigurable de un modelo de flujo óptico
robusto" (a robust optical flow model in reconfigurable hardware), chapter IV,
builds a controlled-precision model that cuts the bit depth stage by stage and
measures the error at each cut. Section 4.4.2.2 ends the separable spatial
filtering at 8 bits, section 4.4.2.3 quantizes the output of the derivative
stage to 10 bits, and table 4.II shows that each stage adds only a small
increment of error. That
model is a multichannel gradient model rather than Lucas-Kanade, so we take
from it only the widths of the early stages.

We follow both for the pyramid and the derivatives. Our window (1,024 weighted
samples) is far larger than the 5 x 5 neighbourhood of the first paper's
section 4, so the sums need 32 bits instead of 24 to stay exact. The solver replaces the
floating-point unit with one shared exponent ``k``. In a textured window the
two diagonal terms are of the same order, so both keep close to 15 bits and the
shared exponent costs little. In a window that holds only an edge the smaller
term can lose every bit, and along a diagonal edge the truncated ``det`` can
reach zero. The solver then adds one to each diagonal term and moves a
negative ``e`` one nearer to zero (section "Solver" of "Estimator
arithmetic"), which keeps ``det`` positive. The normal direction is still
solved with a 15-bit diagonal term. The blind direction's term becomes one,
where the floating-point version has ``ALPHA / 2^k`` (a half at ``k = 13``),
but its right-hand side is close to zero in such a window, so its step stays
small.

Measured error
--------------

The reference model contains a floating-point version of the same algorithm.
It runs the same windows, levels, three iterations per level, ``ALPHA``, step
limit, displacement range and gain-offset tracker from the same ``INIT``
values. It differs only in the arithmetic: the luminance is ``p / 16``, the
pyramid is not rounded, the interpolation uses the exact fraction, and the
2x2 system is solved exactly. Both versions run over the seven test scenes,
and every record of both is compared (225 records, lines 43 on). The figures
were made by::

    python3 model/seam_model.py --precision

==============  =======  ======  ======  ======  ======  =======  =======  =======  =======
scene           records  dx max  dx rms  dy max  dy rms  gain     offset   fixed    float
                         (px)    (px)    (line)  (line)  max      max      error    error
==============  =======  ======  ======  ======  ======  =======  =======  =======  =======
workload        30       0.039   0.018   0.038   0.022   0.0005   0.73     0.172    0.133
limits          20       0.040   0.018   0.033   0.020   0.0003   0.74     0.061    0.057
edge            15       0.031   0.014   0.049   0.022   0.0003   1.03     0.045    0.061
second          15       0.012   0.006   0.017   0.008   0.0003   0.96     0.072    0.089
faint           15       0.018   0.012   0.253   0.117   0.0002   0.96     0.867    1.001
stripes         65       0.000   0.000   0.008   0.007   0.0000   0.00     0.008    0.000
stripes_pixels  65       0.008   0.006   0.000   0.000   0.0037   4.00     0.008    0.000
all             225      0.040   0.010   0.253   0.033   0.0037   4.00     0.867    1.001
==============  =======  ======  ======  ======  ======  =======  =======  =======  =======

The first six columns of figures are differences between the two versions. Gain
is in units of 1.0 and offset in 12-bit LSB. The last two columns give the
largest distance of each version from the displacement that the scene was built
with, as one vector of pixels and lines. That displacement is clamped to the
range, and an edge-only seam's blind component is taken at its ``INIT`` value.

In the first four scenes the fixed-point estimate stays within 0.04 pixel and
0.05 line of the floating-point one, ten to twelve steps of 1/256. That is well
below the distance of either version from the truth, which is set by the
algorithm (drift across the 16-line window, noise, the first line starting up
to a pixel off) and not by the word lengths. The largest distances there, 0.17
and 0.13 pixel, both come from seam 2 of the workload on line 43, whose
``INIT`` is almost a line off.

The faint scene starts two lines off in ``dy``, and its ``Syy`` and ``Syt``
are only a few hundred to a thousand while ``k`` is 4, so ``by`` keeps four or
five bits. ``ALPHA`` holds each ``dy`` step to about 0.05 line, and the
estimate is still moving on the last iteration of every line. The two versions
drift apart there by up to a quarter of a line, while the largest distance of
each from the truth is close to a line (0.87 and 1.00 line).

The stripe scenes hold only edges of 250 or more 8-bit levels, which take
``k`` to 13 and the blind diagonal term to zero, so every level-0 iteration
takes the corrected solve. Both versions reach the true displacement of one
line or one pixel on the first estimated line and stay within 2/256 of it. On seam 4 of
the pixel stripes one record sits 1/256 short of the pixel, where the
interpolation mixes in the next stripe at full contrast, and the tracker moves
the gain by up to 0.0037 and the offset by 4 LSB before it settles.

Reciprocal
----------

The reciprocal depends only on the 16-bit mantissa ``m``, so the same command
checks all 32,768 mantissas. The seed alone is within 0.78% of ``2^31 / m``,
and the Newton step brings the worst relative error of ``r1`` to 7.4e-5 (about
``2^-13.7``). Truncating ``det`` to its mantissa does not make this worse,
because ``r1 * m`` never exceeds ``2^31`` and the truncation can only raise the
product. A step of the full two pixels is then off by less than 0.04 of its
last bit, so the reciprocal never limits the result.

What these figures do not cover
-------------------------------

The scenes are synthetic and few. The comparison says nothing about real sensor
data, and the blended pixels were not compared between the two versions.
