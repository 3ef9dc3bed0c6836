// SCENARIOS
      // The cable run ahead of a source profile is idle, so its pages leave the ring empty
      "source_profile": begin activity = 0; fraction = 0; activity1 = 0; fraction1 = 0; end
