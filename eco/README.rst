.. ============================================================================
.. README.rst : ECO 1 scripts of release 1.4
.. ============================================================================

=====
ECO 1
=====

These files made release 1.4, ECO 1, which added the completer_id register
to release 1.3's routed database as a functional ECO. They run at commit
dca4ff6, where the Makefile includes eco.mk and the sign-off configuration
lies at signoff/breccia_ibr_eco1.toml: ``make eco1`` builds the ECO
database there and ``make signoff-eco1`` signs it off.

The register is now part of the RTL, and the layout is built from the RTL by
the flow, so these files are kept for reference only. They are not part of
the build or of continuous integration, and rtl.patch and tb.patch do not
apply to the present sources. cases/ holds the bad inputs of the cone
selection script (cones.py).
