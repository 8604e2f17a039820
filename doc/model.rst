Veronica-IFP reference model
============================

The reference model (``model/ifp_model.py``) repeats the lane arithmetic of the
Veronica-IFP specification (section "Lane arithmetic") in plain Python
integers: pixel sums and means, the load with its zero-path addressing and the
unweighted copy of the 64 central samples, both block floating point
transforms in their in-place decimation-in-frequency order, phase extraction
with the CORDIC vectoring, the interpolation, separation, rotation and output
scaling with saturation. A word that leaves the width that the specification
gives it raises ``ArithmeticError`` instead of wrapping, so a fault in the
scaling rules stops the model. The transform bank mapping does not change any
value and is only provided as a helper. The model also gives the gather order
and the packet fields of a scene, so that the testbench can cross-check
addresses and ``m_axis_tuser``.

The model needs Python 3 and nothing else. NumPy is used only by the
double-precision comparison. One pair takes about 6 ms, so 300 pairs take
under 2 s on one core.

Functions
---------

========================================================  =====================================================
function                                                  result
========================================================  =====================================================
``spectra(even, odd, window, zpd_step, bin_shift)``       the 128 bins of the even and of the odd pixel
``process_pair(even, odd, window, zpd_step, bin_shift)``  a ``PairResult`` with every intermediate value below
``gather_reads(row_count, table, frame_base)``            every read of a scene in issue order (row, group,
                                                          partition, step, frame, address)
``scene_packets(row_count, lanes)``                       every packet of a scene (row, group, partition, tag,
                                                          tuser), in tag order within a group
``burst_words(bins_by_tag)``                              the words of one partition burst in port order, with
                                                          tag, word index and ``spec_last``
``packet_beats(bins)``                                    the 32 stream beats of one spectrum
``beat_data(pixel_samples, step)``                        the 128-bit beat of eight pixels at one step
``transform_bank_location(region, address)``              bank and physical address of a transform word
========================================================  =====================================================

Samples are lists of 256 pixel words in step order and the window is a list of
256 weights. Read IDs and the time of each read are free in the specification
and are not modelled.

=======================================  =========================================================
``PairResult`` field                     content
=======================================  =========================================================
``sums``, ``means``                      24-bit pixel sums and rounded means, even pixel first
``main_loaded``                          256 words (real, imaginary) of the main region after load
``free_loaded``                          64 unweighted central words of the free region
``low_shifts``, ``high_shifts``          pass shifts of the 64-point and 256-point transforms
``low_exponent``, ``high_exponent``      their sums E
``low_spectrum``, ``high_spectrum``      both regions after the transforms, in bit-reversed order
``even_phases``, ``odd_phases``          the 32 low-resolution phases of each pixel
``phase_words``                          the words at free addresses 64 to 95
``even_bin_phases``, ``odd_bin_phases``  the 128 interpolated phases of each pixel
``even_bins``, ``odd_bins``              the 128 output bins of each pixel
=======================================  =========================================================

For debugging one unit, the command below prints the sums, means, loaded
words, pass shifts, phase words and bins of one pair of the test data:

.. code-block:: text

   python3 model/ifp_model.py tests/cases/interferograms.hex tests/cases/window.hex \
       --pair 4 --zpd-step 128 --bin-shift 4

Test data
---------

``python3 scripts/gen_cases.py`` writes the testbench's inputs and expected
spectra into ``tests/cases/``. It uses fixed seeds and writes identical files
on every run. Every file holds one 4-digit hexadecimal word per line.

=======================  ==============================================================
file                     content
=======================  ==============================================================
interferograms.hex       64 interferograms of 256 samples, line 256 i + s holding step s
                         of interferogram i, with the zero path at step 128
window.hex               the Mertz ramp for ZPD_STEP 128
window_z100.hex          the Mertz ramp for ZPD_STEP 100
registration.hex         the frame offsets, table[s] = s
expected_z128_s4.hex     bins for ZPD_STEP 128, BIN_SHIFT 4 and window.hex
expected_z100_s2.hex     bins for ZPD_STEP 100, BIN_SHIFT 2 and window_z100.hex
expected_z128_s0.hex     bins for ZPD_STEP 128, BIN_SHIFT 0 and window.hex
=======================  ==============================================================

Interferograms 2j and 2j + 1 form pair j, the even and the odd pixel of one
lane. An expected file holds 256 lines for each pair j = 0 to 31 in order: the
128 bins of the even pixel, then the 128 bins of the odd pixel, as
two's-complement words.

The window is a plain linear ramp without an end taper:
``w[s] = min(65535, max(0, 1024 * (s - z + 32)))``. It is 0 below step
z - 32, 32,768 at step z, and 65,535 from step z + 32 to step 255, so
``w[z + n] + w[z - n]`` is exactly 65,536 for ``|n| < 32``.

=======  ======================================================================
pairs    content
=======  ======================================================================
0        constant pixels 0x0000 and 0x8123, whose spectra are all zero
1        constant pixels 0x0000 and 0xFFFF (full-scale frames), all zero
2        0x0000 and 0xFFFF alternating every step, and every two steps
         (full-scale signal, which saturates some bins at BIN_SHIFT 4)
3        the strongest zero-phase centreburst (0 to 65,535, with 65,535 at the
         zero path) and a single 65,535 sample at the zero path on 0
4        two lines of amplitude 12,000 at bin 32 and 2,400 at bin 36, at phases
         of +90 and -90 degrees. The expected bins are 32 times the amplitude
         over 2^BIN_SHIFT (24,000 and 4,800 at BIN_SHIFT 4).
5 to 30  broadband sources with a random smooth instrument phase, some with
         the centreburst shifted by up to three steps, narrow lines at random
         frequencies, weak scenes at a tenth of full scale, random noise and
         lines with noise, combined in turn
31       both pixels at mid-scale except four samples of the copy pass (steps
         100, 116, 132 and 148 at -8,192, +8,190, -8,192 and +8,190), which
         the first pass of the 64-point transform grows to 23,167 at
         ZPD_STEP 128, so that its second pass takes shift 3
=======  ======================================================================

Step 0 is 128 steps from the zero path and has no mirror sample, so the even
part of the window is 0 there instead of one half. At zero phase the lines of
pair 4 would put a sample 14,400 above the offset there and move every bin
by about 225 at BIN_SHIFT 4. Their phases of +90 and -90 degrees place step 0
at the offset.

Accuracy
--------

``model/accuracy.py`` compares the bins with a double-precision Mertz
computation of the same definition: the exact mean, ``h = d / 2`` and
``v = h w / 65536`` without rounding, the same window and zero-path
addressing, NumPy's FFT, the phase of the unweighted central 64 samples, the
same interpolation in turns, and the real part of the rotated bin over
2^BIN_SHIFT. The error is taken over the 256 bins of each pair. The SNR is
the energy of the double-precision bins over the energy of the error, and the
significant bits are SNR / 6.02 dB. The run below uses the plain ramp for
ZPD_STEP 128 and shows BIN_SHIFT 4 and the smallest BIN_SHIFT at which no bin
saturates.

.. code-block:: text

   python3 model/accuracy.py --zpd-step 128 --bin-shift 4

=====================  =========  ===  ====  ========  ======  ====  ===========  ==========
case                   BIN_SHIFT  E64  E256  peak bin  SNR dB  bits  worst error  load alone
=====================  =========  ===  ====  ========  ======  ====  ===========  ==========
broadband              0          3    2     26,155    65.2    10.8  28.3         71.1
broadband              4          3    2     1,635     63.5    10.5  1.8          71.1
narrow lines           4          5    6     18,320    59.9    10.0  16.5         79.8
weak scene             0          0    0     2,391     48.8    8.1   25.6         50.9
weak scene             4          0    0     149       45.3    7.5   2.0          50.9
strongest zero phase   1          3    2     20,100    59.6    9.9   78.7         75.3
strongest zero phase   4          3    2     2,513     59.2    9.8   9.8          75.3
=====================  =========  ===  ====  ========  ======  ====  ===========  ==========

Peak bin and worst error are in output LSB. The last column is the SNR in dB
of a double-precision transform of the words that the fixed-point load wrote,
which isolates the error of the means, the halving and the window multiply.
No bin of these runs saturates. Both broadband pixels have a
random smooth instrument phase. The broadband pair peaks at 24,000 from
mid-scale, with one pixel's centreburst shifted by 1.5 steps. The narrow-line
pair has four and three lines at random frequencies. The weak scene is a
broadband pair with a peak of 3,277 from mid-scale, and the strongest
zero-phase pair is two centrebursts from 0 to 65,535.

Block floating point keeps 7.5 to 10.8 significant bits in these cases.
Fixed scaling by one half per stage, which it replaced, was estimated to leave
about five. Most of the remaining error arises in the transform, the phase
and the output rounding. The weak scene is limited by the load as well, because ``h`` drops
one bit and its loaded words stay below 1,640 in magnitude. Part of the error
sits in bins 0 to 3, from the rounded mean and the floor in ``d >>> 1``, which
add a small constant to every sample.

Self-check
----------

``python3 model/selfcheck.py`` runs in about 1.5 s and exits 1 on any
failure. It checks the constants (CORDIC angles and gain, the gain
compensation 19,898 and three twiddles), that constant pixels give all-zero
spectra, that the zero-phase centreburst and the single sample give no bin
below -2 and low-resolution phases within 256 (1.4 degrees), that the two
lines come out within 3% of their amplitudes at phases of +90, -90 and 57
degrees, and that each accuracy case stays above an SNR floor (55 dB, 40 dB
for the weak scene, 58 dB for the broadband pair). It checks the gather
addresses, including the wrap at 2^32, the tuser, burst and beat packing, and
that every file in ``tests/cases/`` equals what the generator writes now.
Two copies of model functions with one sign flipped (the rotation direction
of the CORDIC, and the real part of the odd pixel in separation) replace the
originals in turn and must each fail the functional checks.

``--cases DIR`` points the comparison at another folder. A copy of the test
data with one changed word in expected_z128_s4.hex was seen to fail (line
4101, exit 1).

The model has not been compared with the RTL. Its double-precision reference
shares the interpolation and the phase definition, so a fault in those
definitions themselves would not show as an error.
