#!/bin/sh
# Rebuild every test case from the reference model
set -e
cd "$(dirname "$0")/../.."

python3 model/rim_model.py gen --out tests/cases/basic --seed 1 --candidates 2 --scale 8 --occasions 1 --threshold 128 --lead 100 --signal 0:137:6
python3 model/rim_model.py gen --out tests/cases/multi --seed 2 --candidates 3 --scale 10 --occasions 3 --threshold 128 --lead 37 --gap 211 --signal 1:402:2 --signal 2:63:1 --noise 32
python3 model/rim_model.py gen --out tests/cases/workload --seed 3 --candidates 8 --scale 12 --occasions 2 --threshold 128 --lead 64 --gap 300 --signal 0:5:4 --signal 1:71:1 --signal 2:130:3 --signal 3:199:1 --signal 4:258:2 --signal 5:333:6 --signal 6:420:1 --signal 7:511:2 --noise 32
python3 model/rim_model.py gen --out tests/cases/saturate --seed 4 --candidates 2 --scale 0 --occasions 1 --threshold 16 --lead 20 --saturate
python3 model/rim_model.py gen --out tests/cases/fourlane --seed 5 --candidates 2 --scale 3 --occasions 2 --threshold 128 --lead 100 --gap 200 --signal 0:65:8 --signal 0:190:8 --signal 1:257:7 --signal 1:318:7
python3 model/rim_model.py gen --out tests/cases/sixteenlane --seed 6 --candidates 2 --scale 6 --occasions 2 --threshold 96 --lead 1500 --gap 100 --signal 0:0:5 --signal 0:448:3 --signal 1:383:4
python3 model/rim_model.py gen --out tests/cases/twoacc --seed 7 --candidates 2 --scale 6 --occasions 2 --threshold 128 --accumulations 2 --lead 50 --gap 100 --signal 0:200:3 --signal 1:31:2
python3 model/rim_model.py gen --out tests/cases/single --seed 9 --candidates 1 --scale 8 --occasions 1 --threshold 128 --lead 20 --signal 0:417:5 --noise 32
python3 model/rim_model.py gen --out tests/cases/backtoback --seed 10 --candidates 1 --scale 8 --occasions 4 --threshold 128 --lead 10 --signal 0:300:3 --noise 32
python3 model/rim_model.py gen --out tests/cases/saturate_all --seed 11 --candidates 8 --scale 0 --occasions 2 --threshold 16 --lead 20 --saturate
