// ============================================================================
// mutant99_invariant.v
// Implications that close the induction of mutant 99
// ============================================================================

    // test_mode stays free: no register or latch of the copies may differ.

    // The entry holds a beat exactly after an advance outside the drain
    assert (G{u_pipeline_control.entry_valid}
            == (G{u_pipeline_control.advance} && G{u_pipeline_control.mode} != 2'd2));

    // While the frame is flushed, some stage holds a beat
    if (G{u_pipeline_control.mode} == 2'd1)
      assert (G{u_pipeline_control.valid} != 0);
