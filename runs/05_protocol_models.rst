.. ===========================================================================
.. 05_protocol_models.rst : model checking of the ownership protocol
.. ===========================================================================

=====================================
Run 05: protocol models
=====================================

``make model`` ran both Murphi models, compiled with ``-O2 -mcx16`` on two
threads.

.. table:: Model runs

   ==================  ==========================================  ==========  =====
   Model               Size                                        States      Time
   ==================  ==========================================  ==========  =====
   fse_message         3 entries, 2 lines, 3 strings, 1 buffer     8,353,698   104 s
   fse_pipeline        2 entries, 2 lines, 3 lines sent, 1 buffer  344,375     63 s
   fse_pipeline_deep   3 entries, 3 lines sent, 2 buffers          1,201,113   161 s
   ==================  ==========================================  ==========  =====

They found three gaps in the documents, each failing under the wording of the
time and passing with the fix: the L2 could grant a line that it was snooping;
a line arriving as the older entry of its address was released was never
woken; and the look-ahead could keep a full bank from ever getting a slot.
The RTL already held the second and third rules. All three are now in the
specification (section 4.11) and the interface description (section 5.2),
and each has a directed case in tests/cases. Fourteen faulted copies of the
models each failed with the expected message.
