# Turn every RVT and LVT cell of the final lane into its SLVT twin.
/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_[RL] /_ASAP7_75t_SL /
