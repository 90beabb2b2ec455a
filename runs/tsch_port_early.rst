tsch_port early sign-off
========================

The early sign-off run reads the placed DEF and both modes' constraints, and
judges the constraints, the exceptions and the taps. It was run with a
configuration that names ``sdc/tsch_port.func.sdc`` and
``sdc/tsch_port.shift.sdc`` as the two modes and one port driver for every
input.

The first run failed the driver check, because the clock ports had a
stronger driver than the data ports::

    FAIL  sdc          22 of 24 items passed, 72 s
        fail driver/func: core_clk, port_clk, ring_clk: driven by BUFx8_ASAP7_75t_R,
        and the specification has BUFx4_ASAP7_75t_R

Every input, clocks included, is now driven by ``BUFx4_ASAP7_75t_R``. The
second run, on the placement of 06:22::

    PASS  constrained  19 of 19 items passed, 73 s
        note: timed by set_max_delay alone, with no port budget: core_rst_n, port_rst_n, ring_rst_n
    PASS  exceptions   3 of 3 items passed, 73 s
    PASS  sdc          24 of 24 items passed, 74 s
    SIGNOFF PARTIAL tsch_port (not signed off): 5 passed

=============  ===========  ===========
Check          first run    second run
=============  ===========  ===========
lock           pass         pass
placement      pass         pass
constrained    pass         pass
exceptions     pass         pass
sdc            22 of 24     24 of 24
Verdict        FAIL         PARTIAL
=============  ===========  ===========

The resets are bounded by ``set_max_delay`` alone and carry no port budget,
as an asynchronous input should. Slack, clocks, port budgets against the
tree, crossings and everything after placement are left to the full run.
