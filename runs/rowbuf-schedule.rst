Row-buffer schedule model
=========================

The four row-buffer ports were modelled cycle by cycle before the warp was
written, with the policy that the RTL now uses: bank = {r[0], r[1] xor w[0]}, a window
of three words for each of four rows (window r mod 4, place w mod 3), fetch
decisions for the three oldest beats of the look-ahead (two beats ahead of
use), the soonest-needed fetch first on each bank and then by row, a younger
beat never evicting a word that an older one needs, fetches before writes,
and a four-entry write queue that drains one word a cycle on a bank without a
fetch. The input writes a row at one beat a cycle, so one word every two
cycles on alternating banks of its row, 90 to 120 rows ahead of the output.
The output is never held, so every cycle in which the oldest beat of a full
look-ahead cannot issue is an output stall.

Each swept field runs six output rows, including five row turns. The slopes
are triangle waves between -200/16 and +200/16 pixel at 1/64, 1/16 and 1/8
pixel per pixel (the gradient limit), in both directions, at all 16 x 16
combinations of the vertical and horizontal 1/16 phase. The patch grids are
7x7 values with neighbour differences up to 16 (random, or always at the
limit), interpolated by the specification's shift-field formula over whole
frames. The worst field constructed alternates the vertical value by
16 between neighbouring patches while the horizontal values stretch the frame
by the most allowed, again at every phase.

Run::

    python3 model/rowbuf_schedule.py                  # the design
    python3 model/rowbuf_schedule.py --lookahead 0    # decide in the cycle of use
    python3 model/rowbuf_schedule.py --bank plain --lookahead 0
    python3 model/rowbuf_schedule.py --writes-first   # writes before fetches
    python3 model/rowbuf_schedule.py --lookahead 1
    python3 model/rowbuf_schedule.py --bank plain     # bank = {r[0], w[0]}

The script exits 1 when any run stalls. "busy" is the largest share of cycles
in which one bank was in use, over the runs of a line.

.. table:: Output stalls by policy, summed over the runs of each line

   ===============================  =====  ======  =========  ==============  =======  =============
   field                            runs   design  ahead 0    plain, ahead 0  writes   design queue,
                                                                              first    busy
   ===============================  =====  ======  =========  ==============  =======  =============
   vertical 1/64, both directions   512    0       0          0               53       2, 0.39
   vertical 1/16, both directions   512    0       0          1,128           73       2, 0.44
   vertical 1/8, both directions    512    0       0          3,000           77       2, 0.50
   horizontal 1/64, 1/16, 1/8       1,536  0       0          0               124      2, 0.37
   both 1/8, rows rising 1/8        1,024  0       1,863      27,388          371      2, 0.50
   random patch grids, frames       4      0       15         1,035           3        2, 0.41
   extreme patch grids, frames      4      0       51         3,121           3        2, 0.43
   worst constructed                256    0       224        3,375           0        2, 0.44
   total                                   0       2,153      39,047          704
   ===============================  =====  ======  =========  ==============  =======  =============

With the design's policy no run stalls, no write is ever forced and the write
queue never holds more than two words. At the gradient limit a bank is busy in
at most half of the cycles. The model fails as it should when the policy is
made worse: deciding fetches only in the cycle of use stalls 2,153 times, and
18 times as often with bank = {r[0], w[0]}, where rows r and r + 2 share a
bank for the same word. Giving writes the bank first also stalls, about once
in 40 output rows.

Two weaker policies did not stall here. With three-word windows a row needs a
new word only every second beat, so a one-beat look-ahead (``--lookahead 1``)
and bank = {r[0], w[0]} with the full look-ahead (``--bank plain``) both gave
0 stalls over the same sweep. The two-beat look-ahead and the xor bank
mapping are therefore margin in the model rather than a need, and both are
kept because the specification asks for both.

For the RTL this means:

* the look-ahead schedules three beats, and the first beat of a row waits
  until the look-ahead behind it is full, so that every row starts with the
  whole two-beat margin,
* the write queue of four words is twice what any run used, and the forced
  write (queue full when a word arrives) is a safety path that the sweep never
  reached, so simulation reaches it only with banks held busy on purpose,
* the RTL, simulated at the same slopes and phases, also issued one beat a
  cycle with no stall.

Not covered: the model keeps the input exactly one beat a cycle and the field
stream without gaps, and checks only the port schedule, not the data.
