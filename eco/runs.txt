# Bench runs of the ECO revision besides the base runs, one per line
+test=skip +seed=1
+test=skip +seed=2
+test=workload +skip_same_home
+test=random +seed=1 +skip_same_home
+test=random +seed=2 +skip_same_home
+test=epoch +seed=1 +skip_same_home
+test=epoch +seed=2 +skip_same_home
+test=config +skip_same_home
+test=reset +seed=1 +skip_same_home
+test=reset_min +seed=1 +skip_same_home
