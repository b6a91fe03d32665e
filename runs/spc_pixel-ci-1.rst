spc_pixel-ci-1
==============

The placement checks that CI runs were tried once on inputs made to fail, before they were trusted
on the real partition. A copy of the placed layout had one cell's ``VPWR`` pin cut from its net, and
a constraint file in a scratch folder left the outputs without delays and named a port that does
not exist. The check failed on all three faults and named each::

    ci: bad: 131 unconstrained_endpoints
    ci: bad: 1 unconnected_supplies
    [WARNING STA-0366] port 'no_such_port' not found.
    ci: bad: a constraint matched nothing

The first pattern for unmatched constraints missed the second warning of that command
(``set_false_path does nothing``), so it now takes any timer warning that says a name was not found
or that a command does nothing. The synthesis log was tried with the same constraint file, and its
check stopped on the unmatched port and the untimed outputs as well.

The floorplan check was tried on a small layout whose ``px_read`` pin was moved to the east edge,
and failed on that pin alone. That layout and its good twin are kept as cases, and CI runs both.

=======================================  ==========  ===============
Input                                    Expected    Seen
=======================================  ==========  ===============
Cut supply pin, untimed outputs, bad     fail        fail, 3 faults
name
Real placed partition, four modes        pass        pass
Pin moved to the east edge               fail        fail, 1 finding
Same pins on their planned edges         pass        pass
=======================================  ==========  ===============

Not tried on a bad input: the illegal macro section, since the partition has no macro. Its code
runs in every CI pass and reports a count of 0.
