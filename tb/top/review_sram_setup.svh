// SCENARIOS
      // Idle frames, so that no page is on its way when a start is judged
      "r48_sram_test_quiet", "r49_sram_test_status", "r57_test_burst_reset": begin
        activity = 0; fraction = 0; activity1 = 0; fraction1 = 0;
      end
