      // Sparse traffic on both ports. The runs set +frames high and cut the emulators'
      // budgets once their scenario is over, so that frames never run out in a sweep.
      "r46_source_late_commit", "r51_cable_after_source", "r52_lane_figures_reset", "r53_clock_sticky": begin
        activity = 1; fraction = 1 << 14; activity1 = 1; fraction1 = 1 << 14;
      end
