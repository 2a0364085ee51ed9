Equivalence of the final netlists
=================================


``make equiv``, both levels, 40 s in all:

::

    hpce_partition: EQUIVALENT (exit 0) ... mode replace, with registers free ... scan_en=0;
      control_rule: off; boxes, compared at their pins alone: 8
    hpce: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 8

A job that paired registers by name gave INCONCLUSIVE (32,720 registers without partner), since
the reference keeps the RTL's memories and word names; registers are matched by behaviour
instead. A copy of the partition netlist with one AND2 turned into an OR2 gave NOT-EQUIVALENT
(exit 1).
