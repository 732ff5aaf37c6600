r20: two-stage top, first clock-tree trials
===========================================

The derivative's top was placed on the routed square stage's views and its clock trees were built by the release
scripts (``make two-stage-cts``), with the core clock pin midway between the two stage blocks' clock pins and each
stage's root gate over its pin. The front and back gates and the ``chain_run`` flop stood under the clock pin, at
x = 151 um. The trial reads ``reports/cts_clock.txt`` (placement parasitics, SS is the slow column):

.. code-block:: text

   always_on        slow  pins   210  min  223.3  mean  328.2  max  371.8  spread 148.5 ps
   front            slow  pins  1937  min  268.2  mean  337.5  max  392.4  spread 124.3 ps
   back             slow  pins   197  min  285.4  mean  298.1  max  319.1  spread  33.7 ps
   stage_pin        slow  pins     2  min  116.2  mean  116.8  max  117.3  spread   1.1 ps

Both stage pins see the clock within 1.1 ps of each other, so the two blocks are balanced as review finding D1
asks, and with the square stage's mean register insertion of 192.3 ps their registers sit near 309 ps. The front
branch does not: its 1,937 registers are in the west strip, about 120 um from their gate, and they arrive up to
392 ps, against the 350 ps insertion limit, with 124 ps of spread. The always-on registers, the lane
synchronizers in the west strip among them, spread by 148 ps. The top misses the insertion and the skew target.

A second trial placed the front gate over the middle of the west strip, in the north channel, so that one buffered
wire rather than the whole tree would cross the first block. It was worse: the tree builder rooted the core clock
over a wider set of sinks, the stage pins arrived at 217 ps instead of 117 ps, and the front branch reached a
mean of 429 ps and a maximum of 467 ps. The change was taken out, and the first arrangement was routed.

Still to try, in this order: root the front gate's tree at the middle of its registers with the builder's own
clustering off for that branch, hang the lane synchronizers on a leaf of their own near the lanes, and pad the stage
pins rather than the top branches, so that the top's leaves set the target and the blocks follow.
