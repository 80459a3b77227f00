Back-end model
==============

The back half of the bit-exact model takes a frame from the frame ring and
carries it to the spur list. It windows the frame, runs the radix-2^2
recursion, converts the power of each bin to the 36-bit float, sums N frames
and then estimates the floor, tracks peaks and declares spurs. It is written
from the sections FFT, Power and the float format, Averaging and the SRAM,
and Discrimination of the specification, and the FFT, averaging and
discrimination RTL must match it word for word. The code is
``model/backend.h`` and ``model/backend.cpp``, and it is built into the model
library with the front half.

Interface
---------

Every function works on whole frames of 4,096 points. You can call the stages
one at a time from a unit testbench, or call ``spectrum()`` for the whole
chain up to the float words that the averaging unit receives.

.. list-table::
   :header-rows: 1

   * - Name
     - Input
     - Result
   * - ``window(frame)``
     - 18-bit I and Q of a frame
     - windowed samples, ``(x W[n] + 2^16) >>> 17``
   * - ``fft(samples, peaks)``
     - windowed samples
     - 30-bit complex bins in natural order, bin 0 at -fs/2 and bin 2,048 at
       the candidate, and optionally the largest component after each of the
       12 radix-2 stages
   * - ``power(bin)``
     - one complex bin
     - the exact ``Re^2 + Im^2``, below 2^57
   * - ``to_float(P)``
     - integer below 2^64
     - float word, exponent in bits 35 to 30
   * - ``to_float_wide(v)``
     - 128-bit integer
     - float word by the same rule, saturated above exponent 63
   * - ``float_add(a, b)``
     - two float words
     - their sum with alignment truncation, renormalization and saturation
   * - ``float_max(a, b)``
     - two float words
     - the larger word, compared as 36-bit unsigned integers
   * - ``float_value(word)``
     - float word
     - the exact integer ``m x 2^e``
   * - ``spectrum(frame)``
     - frame
     - 4,096 float words
   * - ``Averager``
     - frame tag and float words, one frame per call
     - a complete ``Average`` after the N-th frame of one tag, with its sums
       and its max-hold trace (``max_hold``, the first frame's words and
       then ``float_max`` of the old word and each new frame's)
   * - ``estimate_floor(sums, settings)``
     - 4,096 float words
     - exact values, first-pass sums, counts and flags, second-pass sums and
       counts for every bin
   * - ``Discriminator``
     - one complete average per call
     - spur records released at the end of the pass

``Discriminator::push(average, current)`` takes the tag that is current when
the pass ends, so a testbench can model a retune or a clock loss that lands
during the pass. ``push(average)`` assumes that the tag is still current.
``detections(average)`` gives the detected bins of one average without
touching the peak table.

Readings of the specification
-----------------------------

The specification leaves a few details open. The model settles them as
follows, and the RTL must make the same choices.

* A frame with word errors is neither summed nor used to open an average.
  The next frame without errors opens the new one.
* The first-pass flags are computed for every bin from 0 to 4,095, with the
  window cut at the ends of the spectrum. A strong line in the transition
  band is therefore kept out of the floor of the searched bins near the band
  edge. Only bins from ``search_low`` to ``search_high`` can be detections.
* In the local-maximum test a neighbour outside bins 0 to 4,095 counts as
  zero. Of two equal neighbouring bins only the upper one is a local maximum.
* Detections are matched in ascending bin order. Each takes the unmatched
  peak of the previous average with the lowest bin within one bin of it. A
  matched peak moves to the new bin and keeps its count and its declared
  state. The table keeps the first 64 detections in bin order and drops the
  rest.
* A peak that is lost and found again is a new peak, and it can be declared
  again once it has held for K averages.
* The floor in a spur record is ``to_float_wide(S2 / n2)``, with the quotient
  truncated to an integer.
* The average number in a record counts the complete averages of the
  candidate that reached the discrimination unit, overloaded ones included.
  The first is number 1.
* An average whose epoch differs from that of the previous average clears
  the peak table before its pass. An average whose tuning or epoch is no
  longer current at the end of its pass releases no records and clears the
  table.
* An average voided by word errors never reaches the discrimination unit and
  leaves the peak table as it was, so the K consecutive averages are counted
  over complete averages.

FFT word widths
---------------

The windowed input is 18 bits and the values after radix-2 stage t must fit
18 + t bits, twiddle rotations included. The unit test runs eleven full-scale
inputs through ``fft()`` and records the largest component after every
stage: uniform random, random at the two extremes, a tone at a bin centre,
a tone whose I and Q sit at the corners of the range, impulses of both
signs at the window peak, DC of both signs and two alternating patterns. None
overflows. The worst cases are the corner tone and the random extremes,
which reach 0.507 of the range after stages 2 and 3 (265,992 against 2^19
after stage 2). After stage 12 the corner tone uses 0.46 of the 30-bit range.
The window's sum over any four samples spaced by 1,024 is 1.435, so after
stage t (t of 2 or more) no component can exceed
``sqrt(2) x 2^17 x 1.435 x 2^(t - 2) = 0.507 x 2^(17 + t)`` plus a few LSB of
rounding. The same holds for every input, not only for these eleven.

Threshold analysis
------------------

With the default settings (N = 16, K = 3, W = 32, G = 4, bins 410 to 3,685) the
threshold T is fixed from the statistics of a noise floor. It is not fitted
to the campaign.

A noise bin of one frame has an exponential power with the floor's mean
``mu``. The Blackman-Harris window correlates the amplitudes of frames at
50% overlap by only 0.038 (0.0014 in power), so the sum V of 16 frames is
taken as Gamma(16) in units of ``mu``. The power correlations of bins one to
four apart are 0.666, 0.192, 0.022 and 0.0009. The 64 window bins therefore
behave like 23.8 independent bins, and the floor estimate F = S2 / n2 is
close to Gamma(16 x 23.8) scaled to a mean of 16, a spread of 5.1%.

A noise bin exceeds the threshold with probability
``q = P(V >= (T / 256) F)``. A false alarm needs detections in K = 3
consecutive averages along a path that moves at most one bin per average.
There are at most ``3,276 x 3^2`` such paths in a candidate, each with
probability ``q^3``, so the false alarms per candidate are at most
``29,484 q^3``. The local-maximum test only lowers this bound.

A spur X dB above the local floor raises the expected power of its peak bin
to ``10^(X/10)`` times the floor. Its own power is ``s = 10^(X/10) - 1``
times the floor, and V is then a Poisson mixture of Gamma(16 + j) with mean
``16 s`` for j. One average misses with ``m = P(V < (T / 256) F)``. The spur
is declared only if all three averages detect it, which gives a detection
probability of about ``(1 - m)^3``.

.. list-table::
   :header-rows: 1

   * - T
     - Ratio (dB)
     - q
     - False alarms per candidate at most
     - Detection at 3 dB
     - Detection at 6 dB
   * - 496
     - 2.87
     - 1.59e-3
     - 1.2e-4
     - 0.148
     - 0.9995
   * - 512
     - 3.01
     - 9.6e-4
     - 2.6e-5
     - 0.105
     - 0.9991
   * - 528
     - 3.14
     - 5.7e-4
     - 5.5e-6
     - 0.073
     - 0.9986
   * - 544
     - 3.27
     - 3.4e-4
     - 1.1e-6
     - 0.049
     - 0.9977
   * - 560
     - 3.40
     - 2.0e-4
     - 2.2e-7
     - 0.032
     - 0.9964

Detection at 10 dB exceeds 0.999999 for every row. T is the smallest
multiple of 16 whose false-alarm bound is at most 1e-5 per candidate, which
is one hundredth of the target of 0.001. At that rate a campaign of 4,000
candidates sees no false alarm with a probability of 0.98, and a clean run
bounds the rate below 0.001. T = 528 (2.0625, 3.14 dB) meets this and
predicts a detection probability of 0.9986 at 6 dB, above the target of
0.99. It is the default in ``DiscriminationSettings`` and should be the
reset value of the threshold register. ``campaign --analysis`` prints this
table from the window table.

Detection campaign
------------------

The campaign measures the detection and false-alarm rates end to end on
generated phase streams. Each trial is one candidate. A phase stream from
the front half's generator runs through a zoom channel, the framer,
``spectrum()``, the averager and the discrimination unit until K = 3
averages of N = 16 frames are complete, and the spur records are scored.
The receiver is bypassed, because a locked stream without word errors passes
through it unchanged.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - Decimation, overlap, gain shift
     - D = 64, 50%, g = 10
   * - Candidate offset
     - uniform from 0.8 to 3.0 MHz per trial
   * - Phase noise
     - white 4e-4 LSB^2/Hz (100 LSB rms) and a red part of knee 1 kHz that
       equals the white part at 2 MHz
   * - Spur position
     - uniform over bins 410 to 3,685 (fractional bins), random phase
   * - Spur level
     - from ``spur_amplitude()``, peak bin ``10^(X/10)`` times its local floor
   * - Stronger spur in the pair case
     - 30 dB more power (amplitude x 31.6), 20 bins away, on a side that
       keeps it in the searched band
   * - Discrimination
     - W = 32, G = 4, bins 410 to 3,685, T = 528, K = 3

A spur counts as detected when a record lies within two bins of its
position. Every record farther than two bins from every injected spur is a
false alarm. The detection rates carry one-sided 95% Clopper-Pearson lower
bounds, and the false alarms per candidate a one-sided 95% Poisson upper
bound. Every trial has its own seed, made by SplitMix64 from the base seed,
the experiment number and the trial number, so the results do not depend on
the number of threads.

To run it, build the model and start the program from any directory:

.. code-block:: sh

   make -C model campaign
   build/model/campaign --csv build/model/campaign.csv

It uses up to 12 threads and prints a progress line every 30 seconds, each
missed spur and each false alarm as it is found, and a table at the end.

.. list-table::
   :header-rows: 1

   * - Experiment
     - Trials, full
     - Trials, quick
     - Bar
   * - No spur
     - 4,000
     - 100
     - false alarms at most 0.001 per candidate
   * - Single spur at 3 dB
     - 1,000
     - 16
     - reported
   * - Single spur at 6 dB
     - 3,000
     - 100
     - detection at least 0.99
   * - Single spur at 10 dB
     - 1,000
     - 16
     - reported
   * - 6 dB spur 20 bins from one 30 dB stronger
     - 2,000
     - 40
     - detection at least 0.99

A full run judges the bounds against the bars and exits with status 1 if
one is missed. It takes 12 to 17 minutes on 12 threads. With ``--quick``
it runs the smaller counts in well under a minute and judges only the point
figures, which is enough for CI to notice a broken chain but does not bound
anything. The run also compares the noise sums of the no-spur trials at six
bins with the generator's ``floor_power()``, which checks the level
definition that every detection figure rests on.

The figures of each full run are kept in the campaign run record.
