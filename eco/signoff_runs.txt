# Bench runs of the ECO revision's sign-off, one per line. signoff takes
# twelve at most, so the base runs that cover the ports, configuration and
# resets stay with the bit clear, and the skip runs take the rest.
+test=workload
+test=random +seed=1
+test=epoch +seed=1
+test=config
+test=review
+test=protocol
+test=reset +seed=1
+test=reset_min +seed=1
+test=skip +seed=1
+test=random +seed=2 +skip_same_home
+test=epoch +seed=2 +skip_same_home
+test=reset_min +seed=1 +skip_same_home
