DRC draws on release 1.1: the lane on every window
==================================================

``signoff`` checks a die of more than 36 windows of 10 um on a fifth of
them. Each window gets a random key from the run's seed, divided by the
signal wires in the window plus 1% of the densest window's count, and the
smallest keys are drawn. Windows with few signal wires, most of them
over the lane's bank macros, are drawn by one seed in 200 at the least,
and 152 of the lane's 352 windows by fewer than one in 50 (counted over
seeds 0 to 4,999). Seeds taken in order therefore found such windows slowly: over
seeds 0 to 400, 4 of the lane's windows were never drawn, and we had
listed a full cover as out of reach.

``scripts/drc_windows.py --choose`` now evaluates the command's own draw
for every seed of a large pool and picks seeds greedily, each the one
that adds the most windows not yet checked. With the eleven lane draws
already run, 31 seeds out of 100,000 complete the lane. For the top, after
its first seven draws below, 15 seeds out of 50,000 would complete it.
We ran the first two of them, and a pool of 200,000 then needs 12 more.
The listing reads the draw from ``signoff``'s own code on the level's
database and runs no deck.

Every run below is ``signoff run signoff/pcu_lane.toml --only drc --seed
N -j 3`` (or ``pcu_top.toml``) into a folder of its own, at nice 19 and up
to five at once, on the layouts of the ``make signoff`` of 041f072
(release 1.1). The lane is bit for bit the one that the earlier lane
draws read.

Lane
----

The first eleven draws are those of the eighth run's record, which ran
beside that make.

======  =======  ======  ======  ========================
seed    windows  new     so far  deck time
======  =======  ======  ======  ========================
0       71       71      71      3,409 s (make)
146     71       52      123     1,070 s
130     71       32      155     1,048 s
379     71       19      174     1,058 s
263     71       13      187     921 s
1       71       9       196     1,030 s
210     71       6       202     933 s
234     71       6       208     1,016 s
29      71       4       212     1,019 s
83      71       4       216     1,037 s
208     71       4       220     1,280 s
9662    71       7       227     1,395 s
16388   71       7       234     1,284 s
45728   71       7       241     1,131 s
16451   71       6       247     1,186 s
22253   71       6       253     1,197 s
27662   71       6       259     1,314 s
92534   71       6       265     1,305 s
59874   71       6       271     1,320 s
80071   71       6       277     1,302 s
7139    71       5       282     1,347 s
13094   71       5       287     1,445 s
46814   71       5       292     1,406 s
94316   71       5       297     1,413 s
1451    71       4       301     1,364 s
5783    71       4       305     1,310 s
11954   71       4       309     1,264 s
16352   71       4       313     1,270 s
41546   71       4       317     1,252 s
50714   71       4       321     1,292 s
66702   71       4       325     1,294 s
63856   71       4       329     1,244 s
20225   71       3       332     1,209 s
21206   71       3       335     1,172 s
61634   71       3       338     1,127 s
63083   71       3       341     1,132 s
2372    71       2       343     1,136 s
4184    71       2       345     1,211 s
9755    71       2       347     1,198 s
10286   71       2       349     1,200 s
34298   71       2       351     1,211 s
674     71       1       352     1,255 s
======  =======  ======  ======  ========================

Every lane run passed, with no marker beyond the stock rules (22,505 to
25,606 stock markers a run). All 352 of the lane's windows have now been
through the deck. ``runs/drc_windows_lane.csv`` lists the windows of every draw.

Top
---

Seeds 0, 25 and 37 are those of the ninth run's record. Seeds 11, 15, 23
and 28 came from a greedy choice over seeds 0 to 60, started before the
larger pool was read, and 40183 and 1326 are the first two of the
larger pool's choice after them. Seed 1326 ran at ``-j 10``, beside
the last two lane draws for its first ten minutes.

======  =======  ======  ======  ========================
seed    windows  new     so far  deck time
======  =======  ======  ======  ========================
0       463      463     463     7,048 s (make)
25      463      278     741     8,900 s
37      463      244     985     6,285 s
11      463      203     1,188   8,272 s
15      463      178     1,366   8,459 s
23      463      147     1,513   8,313 s
28      463      122     1,635   8,203 s
40183   463      128     1,763   8,262 s
1326    463      108     1,871   2,781 s (-j 10)
======  =======  ======  ======  ========================

Every top run passed, with no marker beyond the stock rules (362,290 to
375,406 stock markers a run). 441 of the top's 2,312 windows have not
been checked. A greedy choice over seeds 0 to 199,999 covers them with
12 draws: 129458, 79085, 66615, 189484, 88847, 7105, 125977, 138694,
41643, 19548, 28748 and 251. A top draw takes about 2 h 20 min at
``-j 3`` with four others beside it, about 20 minutes of it in cutting
the windows, so the 12 draws need about seven hours of the machine,
five at a time.
``runs/drc_windows_top.csv`` lists the windows of every draw.

What was run and what was not
-----------------------------

* The deck on every window of the lane and on 1,871 of the top's 2,312
  windows, on the release's GDS.
* No deck run on the top's other 441 windows. DRC stays a miss in the
  README and the release note until they are checked.
