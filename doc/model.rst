Reference model and event generator
===================================

The reference model in ``model/stripmodel`` computes, crossing by crossing,
what the trigger path makes of the lane words that reach the input pins: the
84-bit trigger word and everything the readout stores for the crossing (raw
samples as received, shaped samples, sorted cluster records, lane error flags,
error check result, error count, bunch counter and timing flag). It follows
the formats and arithmetic of ``doc/specification.rst`` and uses only the
Python standard library and NumPy. The event generator in the same package
makes the stimulus for the top-level testbench and runs the model on it, so
the expected words always come from the words as sent, errors included.

Both run with ``PYTHONPATH=model``. ``make refmodel-cases`` generates every
case in ``tests/cases/*.json`` except ``long`` into ``build/cases/<name>/``,
and ``make refmodel-long`` generates the long one.

Model
-----

=====================  =======================================================
Module                 Contents
=====================  =======================================================
``lane``               A pattern, CRC-4, frame encode and check, Gray code of
                       the write label, timing payload and majority, and
                       array versions that encode or decode a whole stream
``conditioning``       ``R_TABLE``, common mode, pedestal and gain, shaping,
                       peak finding, and ``Conditioner`` with its history
``clusters``           ``Cluster``, runs over all 64 strips, centroid, sort,
                       20-bit fields, 32-bit records
``trigger``            CRC-10, trigger word, the six output lane words
``pipeline``           ``Config`` (register values, reset defaults of
                       ``doc/registers.rst``), ``TriggerModel``,
                       ``CrossingResult``
``generate``           event generator and its command line
=====================  =======================================================

The model first decodes the received words. Crossing ``n`` has label ``n mod
12``, so frames start at every crossing that is a multiple of 4. Each frame of
each of the 33 lanes is checked for its A pattern and its CRC-4, and a frame
that fails either is errored in all four of its crossings. The commands are
the majority of the three copies on the timing lane, and a crossing whose
copies disagree carries the timing flag. Nothing else is assumed about the
errors, so a flip that the CRC happened to miss would be treated as the device
treats it.

``TriggerModel.step(raw, lane_error, command, timing_flag)`` takes one crossing
and returns the result of the crossing before it, because the peak decision of
crossing ``n`` needs the shaped samples of ``n+1``. ``finish()`` returns the
last crossing, taking the following shaped samples as zero. ``lane_error``
holds 32 or 33 flags, the 33rd being the timing lane. The strips of an errored
strip lane are left out of their board's common mode and set to zero after the
subtraction. A timing-lane error only enters the error check result and the
count. The shaping and peak history starts at zero, the bunch counter is 0 in
crossing 0 and then follows BCRs and ``ORBIT_LENGTH``, and the trigger word is
always built with the valid bit set.

Note that the model knows nothing of lane locking, training, the frame store
or the valid conditions. It treats every frame from crossing 0 as received by
a locked lane. The device zeroes frames while a lane is unlocked and counts
them as errors, so its error count and latches differ from the model's until
they are cleared.

Compare flag
~~~~~~~~~~~~

The word of crossing ``n`` depends on the amplitudes of crossings ``n-3`` to
``n+1`` (two for the shaping, one for the previous shaped sample and one of
look-ahead). The compare flag in ``expected.hex`` is therefore 0 for crossings
0 to 2, where the device's history may hold something other than the model's
zeros, and 0 for the last crossing, whose look-ahead is not in the stimulus.
It is 1 everywhere else. The testbench compares a device word with the model
only where the device's valid bit and the flag are both 1, and checks that
every invalid device word is zero. The device cannot set its valid bit until
its lanes have locked and its counter has seen a BCR at the wrap, which takes
well over three crossings, so the zero history of the model does not hide a
difference.

Event generator
---------------

The generator takes one case file and makes the raw samples of every strip,
the timing commands and the error injections, then encodes the lane words and
flips the injected bits after the CRC has been computed. Every random draw
comes from ``numpy.random.default_rng([seed, k])``, with one stream ``k`` for
each of the detector, the tracks, the noise, the commands and the errors, so a
case is reproduced exactly from its seed and a change in one part leaves the
others alone.

Detector
~~~~~~~~

Each strip has a true pedestal drawn from a normal distribution
(``pedestal_mean``, ``pedestal_spread``) and a response drawn around 1 with
``gain_spread``. The pedestal registers are the true pedestals plus a
calibration error of ``pedestal_error`` counts, rounded, and the gain
registers are ``round(64 / response)``. Every crossing adds white noise
(``noise``, in ADC counts r.m.s.) to each strip and a common-mode term
(``common_mode``) shared by the 16 strips of a board. The sum is rounded and
clipped to 0 to 63.

Tracks
~~~~~~

Tracks arrive at a Poisson rate of ``rate`` per crossing from crossing
``start`` on, so pile-up comes from the rate alone. A track has a uniform
position over the plane. A fraction ``inclined_fraction`` of tracks is
inclined at a uniform angle up to ``max_angle`` and spreads its charge over
``gap × tan(angle)`` strips, and the rest are straight. The total charge
follows a Moyal distribution with its most probable value at ``charge`` and
width ``charge_width``. It is split over points along the track with gamma
fluctuations and each point is spread over the strips by a Gaussian of
``diffusion`` strips.

The charge of a strip is shaped in time by a CR-RC² pulse that peaks 1.5
crossings after arrival, sampled at a random phase, so a pulse covers 5 or 6
crossings. With a peak raw sample ``A`` and a sample before it, the shaped
samples read about 0.9, 1.6, 1.4 and 0.8 ``A`` (before gain and common mode),
so the hit appears one crossing after the raw peak. A pulse above 63 counts
clips.

Given events place a pulse with its peak raw sample in the event's crossing on
a list of strips. They make the special cases, and their amplitudes must allow
for the common mode. With ``CM_ENABLE`` set, a board whose strips all carry
charge loses its mean, so every strip of an event on ``k`` of the 16 strips is
reduced by ``k/16`` of the amplitude and a run over a whole board cannot form.

Commands
~~~~~~~~

A BCR is sent in every crossing that is a multiple of ``ORBIT_LENGTH``, except
in the orbits listed in ``bcr_skip_orbits``, where the counter wraps by itself.
``ORBIT_LENGTH`` must be a multiple of 12, so every BCR falls on label 0. L1As
come at random with probability ``l1a_rate`` per crossing and in the listed
crossings. ECR and test-pulse commands come only in the listed crossings.

Errors
~~~~~~

A frame error flips one bit of one lane word. The bit is given (0 to 13,
``"A"`` or ``"C"``) or drawn. A flipped A bit breaks the pattern, and any
other single flip fails the CRC-4, so the frame is errored either way.
Timing-lane errors flip exactly one copy of one command bit, which leaves the
majority unchanged, makes the crossing untrusted and fails the frame's CRC.
Random timing errors are placed on L1A crossings. The generator refuses a
case in which the timing commands after decoding differ from those sent, in
which two timing-lane flips meet in one crossing, or in which a strip lane
would retrain (8 errored frames within 256 frames) or lose alignment (four
errored frames in a row), because the model does not follow the lane state.

Case files
----------

A case is a JSON object in ``tests/cases/``. Keys that are left out take the
defaults in ``generate.DEFAULTS``, and an unknown key is an error.

=================  ===========================================================
Key                Contents
=================  ===========================================================
``description``    one line on what the case is for
``seed``           seed of every random draw
``crossings``      number of crossings, a multiple of 4
``config``         register overrides: ``orbit_length``, ``cm_enable``,
                   ``threshold`` (one value or four), ``strip_disable`` (list
                   of strips), ``pedestal`` and ``gain`` (one value, 64, or a
                   ``{strip: value}`` object of overrides)
``detector``       ``pedestal_mean``, ``pedestal_spread``, ``pedestal_error``,
                   ``gain_spread``, ``noise``, ``common_mode``
``tracks``         ``rate``, ``start``, ``inclined_fraction``, ``max_angle``
                   (degrees), ``gap`` and ``diffusion`` (strips), ``charge``,
                   ``charge_width`` (ADC counts)
``events``         list of ``{crossing, strips, amplitude}``. ``strips`` is a
                   list or a slice such as ``"0:64:2"``, ``amplitude`` one
                   value or one per strip
``timing``         ``l1a_rate``, ``l1a``, ``ecr``, ``test_pulse`` (lists of
                   crossings, where a pair ``[first, last]`` stands for
                   every crossing from ``first`` to ``last``),
                   ``bcr_skip_orbits``
``errors``         ``start`` (first crossing for random errors),
                   ``random_frames``, ``frames`` (list of ``{crossing, lanes,
                   bit}``), ``random_timing``, ``timing`` (list of
                   ``{crossing, copy, command}`` with ``command`` one of
                   ``L1A``, ``BCR``, ``ECR``, ``TP``)
``registers``      extra ``{address: data}`` writes, appended after the
                   configuration
``testbench``      plusargs for the testbench, passed through unchanged
=================  ===========================================================

Output files
------------

==================  ==========================================================
File                Contents
==================  ==========================================================
``lanes.hex``       one line per crossing, 33 words of 4 hex digits, lane 0
                    first and the timing lane last, as sent with errors
``expected.hex``    one line per crossing, the trigger word as 21 hex digits
                    with the valid bit set, a space and the compare flag
``registers.txt``   ``AAAA DDDDDDDD`` writes to make before traffic:
                    ``ORBIT_LENGTH``, ``CONDITION_CONTROL``, pedestals, gains,
                    thresholds, strip disables, then the case's own
``tb.args``         ``+key=value`` for every testbench key (lists joined by
                    commas) and ``+crossings=N``
``model.txt``       one line per crossing for debugging: index, bunch counter
                    (hex), command, timing flag, lane error flags (33 bits,
                    hex), error check result, error count (hex), ``N`` and
                    the records in sorted order (hex)
``summary.json``    what the case contains: clusters, overflows, bank-edge
                    clusters, errored frames, untrusted crossings, commands
==================  ==========================================================

Cases
-----

The figures below are from ``summary.json`` after ``make refmodel-cases`` and
``make refmodel-long``.

========  =========  =====  ========  =======  =======  ====  =====  ====
Case      Crossings  Orbit  Clusters  Most N   Errored  L1A   BCR    CI
                                               frames
========  =========  =====  ========  =======  =======  ====  =====  ====
smoke     300        48     14        1        0        3     7      yes
mixed     1,500      144    206       32       16       20    10     yes
wide      300        48     36        32       0        5     7      yes
long      100,000    3,564  10,219    4        60       244   29     no
========  =========  =====  ========  =======  =======  ====  =====  ====

``smoke`` has a few tracks and two given clusters, one across the edge of
banks 0 and 1, and no errors.

``mixed`` has tracks with pile-up, pedestal and gain spread, noise and
common-mode noise, a disabled strip and one strip at 2.5 times unity gain. Its
given events are clusters across each bank edge and at both plane edges, four
small single strips in bank 0 followed by a large one at strip 10, 21 and 32
single-strip clusters, and a wide cluster. Its errors are random single flips
on 10 frames, lanes 0, 2, 4 and 6 of board 0 in one frame under a cluster, a
lane in a 32-cluster crossing, an A bit and a C bit, and timing-lane flips on
five L1As. L1As come back to back, two and three crossings apart, and four in
a row. Orbit 6 has no BCR.

``wide`` runs with ``CM_ENABLE`` clear and holds a run over all 64 strips
(charge field saturated at 255), runs over two and three banks, and 32
clusters.

``long`` is the rate run, with accepts at 100 kHz (0.002495 per crossing) on
the LHC orbit. ``make refmodel-long`` took about 25 s.

Selftest
--------

``make refmodel-selftest`` runs ``model/selftest.py``. It checks the
specification's examples (the CRC-4 frame with pairs (5, 0), (0, 0), (63, 1),
(12, 34) gives 0100, the centroid of charges 10, 30, 10 on strips 20 to 22 is
336), that the table CRCs agree with a plain shift register, that every single
flip in a frame fails its check, that the array encoder and decoder agree with
the frame functions, the timing majority for every command and flip, the
common mode with errored strips, shaping and peak timing of a known pulse, the
bunch counter, error count and status word, the five-clusters-in-bank-0 case,
bank-edge merges and the 64-strip cluster, the trigger-word layout and CRC,
that a case is generated identically twice, that a ``[first, last]`` pair in
a command list gives every crossing from ``first`` to ``last`` and that a
reversed pair, a pair of three or a crossing past the case is refused, and
that ``mixed`` and ``wide`` contain the cases listed above. The target then plants three faults in turn
(a wrong CRC-4, a common mode over errored strips and a centroid rounded
down) and fails unless each one makes the selftest fail.

One rounding is worth knowing. ``R[12] = 5461`` is slightly below 65536/12, so
a flat board of 12 good strips at ``d = 40`` gives ``m = 39`` and leaves 1
count on every good strip. The selftest checks this value.
